// Candidate list of sixteen entries in list order, filled one block winner per cycle.
module seed_list (
    input  wire         clk,
    input  wire         rst,

    input  wire         clear,
    input  wire         compare_batch,
    input  wire         compare_closing,
    input  wire         queue_load,         // stream quad in compare
    input  wire [4:0]   insert_band,        // one-hot, band of the quad inserted now

    input  wire [59:0]  quad_sum,           // block winners of the quad in compare, band j in field j
    input  wire [24:0]  quad_eta,
    input  wire [24:0]  quad_phi,
    input  wire [9:0]   quad_column,        // column within the quad
    input  wire [4:0]   quad_pass,
    input  wire [59:0]  batch_sum,          // quad 26 to 29, registered at its compare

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
    // Only the two tail quads use these comparisons, the stream quads go in by insertion.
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
    end

    assign closing_after = after;
    assign closing_order = order;

    // QUEUE
    // A stream quad waits in the queue while its block winners go into the list one per
    // cycle, band 0 first. The head of the queue is field 0.
    reg [59:0] queue_sum;
    reg [24:0] queue_eta;
    reg [24:0] queue_phi;
    reg [9:0]  queue_column;
    reg [4:0]  queue_pass;

    always @(posedge clk)
        if (queue_load) begin
            queue_sum    <= quad_sum;
            queue_eta    <= quad_eta;
            queue_phi    <= quad_phi;
            queue_column <= quad_column;
            queue_pass   <= quad_pass;
        end else if (|insert_band) begin
            queue_sum    <= {12'd0, queue_sum[59:12]};
            queue_eta    <= {5'd0, queue_eta[24:5]};
            queue_phi    <= {5'd0, queue_phi[24:5]};
            queue_column <= {2'd0, queue_column[9:2]};
            queue_pass   <= {1'b0, queue_pass[4:1]};
        end

    // INSERTION
    // Every list entry that goes ahead of the head stays, the head lands after the last of
    // them and the rest move down by one, so entry 15 falls out. A list entry wins a tie
    // unless it came from the same quad and from a later column, since the quad goes in by
    // band and not in evaluation order.
    localparam WIDTH = 25;          // sum, eta, phi, column, recent

    reg  [15:0]          list_recent;  // inserted from the quad in the queue
    reg  [31:0]          list_column;
    wire [15:0]          ahead;        // entry i goes ahead of the head
    wire [16*WIDTH-1:0]  entry;
    wire [WIDTH-1:0]     head = {queue_sum[11:0], queue_eta[4:0], queue_phi[4:0], queue_column[1:0], 1'b1};
    wire                 insert = |insert_band & queue_pass[0];

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_insert
            wire first;
            seed_beats insert_order (.a(list_sum[12*i +: 12]), .b(queue_sum[11:0]),
                                     .tie(~list_recent[i] | list_column[2*i +: 2] <= queue_column[1:0]),
                                     .beats(first));
            assign ahead[i] = list_valid[i] & first;
            assign entry[WIDTH*i +: WIDTH] = {list_sum[12*i +: 12], list_eta[5*i +: 5], list_phi[5*i +: 5],
                                              list_column[2*i +: 2], list_recent[i]};

            wire             land;
            wire [WIDTH-1:0] above;
            wire             above_valid;
            if (i == 0) begin : g_top
                assign land        = ~ahead[0];
                assign above       = {WIDTH{1'b0}};
                assign above_valid = 1'b0;
            end else begin : g_lower
                assign land        = ahead[i-1] & ~ahead[i];
                assign above       = entry[WIDTH*(i-1) +: WIDTH];
                assign above_valid = list_valid[i-1];
            end
            wire [WIDTH-1:0] next = ahead[i] ? entry[WIDTH*i +: WIDTH] : land ? head : above;

            always @(posedge clk)
                if (insert) begin
                    {list_sum[12*i +: 12], list_eta[5*i +: 5], list_phi[5*i +: 5], list_column[2*i +: 2]} <=
                        next[WIDTH-1:1];
                    list_recent[i] <= next[0] & ~queue_load;
                end else if (queue_load) begin
                    list_recent[i] <= 1'b0;
                end

            always @(posedge clk or posedge rst)
                if (rst)
                    list_valid[i] <= 1'b0;
                else if (clear)
                    list_valid[i] <= 1'b0;
                else if (insert)
                    list_valid[i] <= ahead[i] ? list_valid[i] : land | above_valid;
        end
    endgenerate

    // LAST BAND BESIDE QUAD 26 TO 29
    // In release 2 band 4 of quad 22 to 25 can go in while quad 26 to 29 is compared with
    // the list as it was before. The head is then compared with that quad as well, and the
    // comparisons of the entries that move are shifted when quad 30 to 1 is compared.
    wire [4:0]  head_first;         // bit m: the head goes ahead of quad entry m
    reg         late_insert;
    reg  [15:0] late_ahead;
    reg  [4:0]  late_first;

    generate
        for (m = 0; m < 5; m = m + 1) begin : g_late
            seed_beats late_order (.a(queue_sum[11:0]), .b(quad_sum[12*m +: 12]), .tie(1'b1),
                                   .beats(head_first[m]));
        end
    endgenerate

    always @(posedge clk)
        if (compare_batch) begin
            late_insert <= insert_band[4] & queue_pass[0];
            late_ahead  <= ahead;
            late_first  <= head_first;
        end

    wire [79:0] final_after;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_final
            if (i == 0) begin : g_top
                assign final_after[4:0] = late_insert & ~late_ahead[0] ? late_first : after[4:0];
            end else begin : g_lower
                assign final_after[5*i +: 5] = ~late_insert | late_ahead[i] ? after[5*i +: 5] :
                                               late_ahead[i-1] ? late_first : after[5*i-5 +: 5];
            end
        end
    endgenerate

    always @(posedge clk)
        if (compare_closing) begin
            batch_after  <= final_after;
            batch_order  <= order;
            batch_before <= batch_first;
        end

    // COUNT
    // The pass bits are counted a cycle after the compare, to keep the adder off the pick.
    // The last count lands in cycle 81, ahead of the exit that reads it.
    reg  [4:0] counted_pass;
    reg        count_due;
    wire [4:0] total = {1'b0, candidates} + {2'd0, ones5(counted_pass)};

    always @(posedge clk)
        counted_pass <= quad_pass;

    always @(posedge clk or posedge rst)
        if (rst) begin
            count_due  <= 1'b0;
            candidates <= 4'd0;
        end else begin
            count_due <= compare_batch | compare_closing;
            if (clear)
                candidates <= 4'd0;
            else if (count_due)
                candidates <= total > 5'd13 ? 4'd13 : total[3:0];
        end

endmodule
