// Candidate list of sixteen entries in list order, one quad merged in four stages.
module seed_list (
    input  wire         clk,
    input  wire         rst,

    input  wire         clear,
    input  wire         compare_batch,
    input  wire         place_batch,
    input  wire         spread_batch,
    input  wire         merge_batch,
    input  wire         compare_closing,

    input  wire [59:0]  quad_sum,           // block winners of the quad in compare, band j in field j
    input  wire [9:0]   quad_column,        // column within the quad
    input  wire [4:0]   quad_pass,
    input  wire [59:0]  batch_sum,          // the same, registered for the merge
    input  wire [24:0]  batch_eta,
    input  wire [24:0]  batch_phi,
    input  wire [4:0]   batch_pass,

    output reg  [79:0]  list_eta,
    output reg  [79:0]  list_phi,
    output reg  [15:0]  list_valid,
    output reg  [79:0]  batch_after,        // bit 5i+j: entry i goes ahead of batch entry j
    output reg  [24:0]  batch_order,        // bit 5j+m: batch entry j goes ahead of entry m
    output wire [79:0]  closing_after,
    output wire [24:0]  closing_order,
    output reg  [24:0]  batch_before,       // bit 5j+m: batch entry j goes ahead of closing entry m
    output reg  [3:0]   candidates          // block winners of the event, saturates at 13
);

    // POPULATION COUNTS
    // Written as plain logic so that they map to LUTs and not to carry chains.
    function [2:0] ones5;
        input [4:0] x;
        reg   [2:0] low;
        begin
            low[0] = ^x[3:0];
            low[1] = ~(&x[3:0]) & ((x[0] & x[1]) | (x[0] & x[2]) | (x[0] & x[3]) |
                                   (x[1] & x[2]) | (x[1] & x[3]) | (x[2] & x[3]));
            low[2] = &x[3:0];
            ones5  = {low[2] | (low[1] & low[0] & x[4]), low[1] ^ (low[0] & x[4]), low[0] ^ x[4]};
        end
    endfunction

    // LIST
    reg [191:0] list_sum;

    // COMPARE
    // A quad is compared with every list entry and with itself. A list entry wins a tie,
    // since every entry comes earlier in evaluation order. Within the quad, a tie goes to
    // the earlier column and then to the lower band. The closing quad is also compared with
    // quad 26 to 29, which is still in the batch registers.
    wire [79:0] entry_first;        // bit 5i+j: entry i goes ahead of batch entry j
    wire [24:0] quad_first;         // bit 5j+m: quad entry j goes ahead of quad entry m
    wire [24:0] batch_first;        // bit 5j+m: batch entry j goes ahead of closing entry m

    genvar i, j, m;
    generate
        for (j = 0; j < 5; j = j + 1) begin : g_batch
            for (i = 0; i < 16; i = i + 1) begin : g_entry
                wire first;
                seed_beats order (.a(list_sum[12*i +: 12]), .b(quad_sum[12*j +: 12]), .tie(1'b1),
                                  .beats(first));
                assign entry_first[5*i+j] = list_valid[i] & first;
            end

            assign quad_first[5*j+j] = 1'b0;
            for (m = j + 1; m < 5; m = m + 1) begin : g_within
                wire first;
                seed_beats order (.a(quad_sum[12*j +: 12]), .b(quad_sum[12*m +: 12]),
                                  .tie(quad_column[2*j +: 2] <= quad_column[2*m +: 2]),
                                  .beats(first));
                assign quad_first[5*j+m] = first;
                assign quad_first[5*m+j] = ~first;
            end

            for (m = 0; m < 5; m = m + 1) begin : g_closing
                seed_beats order (.a(batch_sum[12*j +: 12]), .b(quad_sum[12*m +: 12]), .tie(1'b1),
                                  .beats(batch_first[5*j+m]));
            end
        end
    endgenerate

    reg [79:0] after;
    reg [24:0] order;

    always @(posedge clk) begin
        if (compare_batch | compare_closing) begin
            after <= entry_first;
            order <= quad_first;
        end
        if (compare_closing) begin
            batch_after  <= after;
            batch_order  <= order;
            batch_before <= batch_first;
        end
    end

    assign closing_after = after;
    assign closing_order = order;

    // PLACES
    // Entry i moves down by the passing batch entries that go ahead of it. The entries ahead
    // of a batch entry are a prefix of the list, so it lands at the end of that prefix plus
    // the passing batch entries ahead of it.
    reg [47:0] next_move;
    reg [79:0] next_land;           // bit 16j+s: batch entry j lands in place s
    reg [16:0] prefix_end;
    reg [4:0]  column;              // batch entries ahead of entry n
    reg [2:0]  ahead;
    reg [4:0]  rank;                // one-hot
    integer    n, s, u;

    always @* begin
        for (n = 0; n < 16; n = n + 1)
            next_move[3*n +: 3] = ones5(batch_pass & ~after[5*n +: 5]);
        next_land = 80'd0;
        for (n = 0; n < 5; n = n + 1) begin
            prefix_end[0] = ~after[n];
            for (s = 1; s < 16; s = s + 1)
                prefix_end[s] = after[5*(s-1)+n] & ~after[5*s+n];
            prefix_end[16] = after[75+n];
            for (u = 0; u < 5; u = u + 1)
                column[u] = order[5*u+n];
            ahead = ones5(batch_pass & column);
            for (u = 0; u < 5; u = u + 1)
                rank[u] = ahead == u[2:0];
            for (s = 0; s < 16; s = s + 1)
                for (u = 0; u <= s && u < 5; u = u + 1)
                    next_land[16*n+s] = next_land[16*n+s] | (batch_pass[n] & rank[u] & prefix_end[s-u]);
        end
    end

    reg [47:0] move;
    reg [79:0] land;

    always @(posedge clk)
        if (place_batch) begin
            move <= next_move;
            land <= next_land;
        end

    // MERGE
    // The moves never decrease down the list, so three stages of 4, 2 and 1 places spread
    // the entries without two of them meeting. Entries pushed beyond place 15 fall out. The
    // spread is registered after its second stage.
    localparam WIDTH = 23;          // sum, eta, phi, valid

    wire [16*WIDTH-1:0] spread_0;
    wire [16*WIDTH-1:0] spread_1;
    wire [16*WIDTH-1:0] spread_2;
    wire [16*WIDTH-1:0] spread_3;
    wire [47:0]         move_1;
    wire [47:0]         move_2;
    wire [47:0]         unused_move;
    wire [15:0]         here_1;
    wire [15:0]         here_2;
    wire [15:0]         here_3;
    reg  [16*WIDTH-1:0] spread_held;
    reg  [47:0]         move_held;
    reg  [15:0]         here_held;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_source
            assign spread_0[WIDTH*i +: WIDTH] = {list_sum[12*i +: 12], list_eta[5*i +: 5],
                                                 list_phi[5*i +: 5], list_valid[i]};
        end
    endgenerate

    seed_spread #(.WIDTH(WIDTH), .STEP(4), .BIT(2)) spread_by_4 (
        .value_in (spread_0), .move_in (move), .here_in (16'hffff),
        .value_out(spread_1), .move_out(move_1), .here_out(here_1));
    seed_spread #(.WIDTH(WIDTH), .STEP(2), .BIT(1)) spread_by_2 (
        .value_in (spread_1), .move_in (move_1), .here_in (here_1),
        .value_out(spread_2), .move_out(move_2), .here_out(here_2));

    always @(posedge clk)
        if (spread_batch) begin
            spread_held <= spread_2;
            move_held   <= move_2;
            here_held   <= here_2;
        end

    seed_spread #(.WIDTH(WIDTH), .STEP(1), .BIT(0)) spread_by_1 (
        .value_in (spread_held), .move_in (move_held), .here_in (here_held),
        .value_out(spread_3), .move_out(unused_move), .here_out(here_3));

    // A batch entry and a spread entry never meet in one place, so the two are simply ORed.
    reg [16*WIDTH-1:0] merged;
    integer            place, entry;

    always @* begin
        for (place = 0; place < 16; place = place + 1) begin
            merged[WIDTH*place +: WIDTH] = {WIDTH{here_3[place]}} & spread_3[WIDTH*place +: WIDTH];
            for (entry = 0; entry < 5; entry = entry + 1)
                merged[WIDTH*place +: WIDTH] = merged[WIDTH*place +: WIDTH] |
                    ({WIDTH{land[16*entry+place]}} & {batch_sum[12*entry +: 12], batch_eta[5*entry +: 5],
                                                      batch_phi[5*entry +: 5], 1'b1});
        end
    end

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_entry_write
            always @(posedge clk)
                if (merge_batch)
                    {list_sum[12*i +: 12], list_eta[5*i +: 5], list_phi[5*i +: 5]} <=
                        merged[WIDTH*i+1 +: WIDTH-1];

            always @(posedge clk or posedge rst)
                if (rst)
                    list_valid[i] <= 1'b0;
                else if (clear)
                    list_valid[i] <= 1'b0;
                else if (merge_batch)
                    list_valid[i] <= merged[WIDTH*i];
        end
    endgenerate

    // COUNT
    wire [4:0] total = {1'b0, candidates} + {2'd0, ones5(quad_pass)};

    always @(posedge clk or posedge rst)
        if (rst)
            candidates <= 4'd0;
        else if (clear)
            candidates <= 4'd0;
        else if (compare_batch | compare_closing)
            candidates <= total > 5'd13 ? 4'd13 : total[3:0];

endmodule
