// Candidate list of sixteen entries in list order, one pair merged per cycle.
module seed_list (
    input  wire         clk,
    input  wire         rst,

    input  wire         clear,
    input  wire         compare_en,
    input  wire         exit_en,

    input  wire [199:0] next_key,       // lane winner keys, lane k in bits 20k+19 to 20k
    input  wire [9:0]   next_row,       // winner in the odd row of its lane
    input  wire [9:0]   next_late,      // winner in the second column of the pair
    input  wire [3:0]   next_pair,      // phi of the first column, halved
    input  wire [9:0]   next_pass,      // winner is a candidate
    input  wire [19:0]  near_fail,      // row in or next to a late-failed row

    output reg  [11:0]  seed_valid,
    output reg  [59:0]  seed_eta,
    output reg  [59:0]  seed_phi,
    output reg          seed_overflow,
    output reg          seeds_ready
);

    // POPULATION COUNTS
    // Written as plain logic so that they map to LUTs and not to carry chains.
    function [2:0] ones4;
        input [3:0] x;
        begin
            ones4[0] = ^x;
            ones4[1] = ~(&x) & ((x[0] & x[1]) | (x[0] & x[2]) | (x[0] & x[3]) |
                                (x[1] & x[2]) | (x[1] & x[3]) | (x[2] & x[3]));
            ones4[2] = &x;
        end
    endfunction

    function [2:0] sum2;
        input [1:0] a;
        input [1:0] b;
        begin
            sum2[0] = a[0] ^ b[0];
            sum2[1] = a[1] ^ b[1] ^ (a[0] & b[0]);
            sum2[2] = (a[1] & b[1]) | ((a[1] ^ b[1]) & a[0] & b[0]);
        end
    endfunction

    function [3:0] add3;
        input [2:0] a;
        input [2:0] b;
        reg   [3:0] carry;
        integer     n;
        begin
            carry[0] = 1'b0;
            for (n = 0; n < 3; n = n + 1) begin
                add3[n]    = a[n] ^ b[n] ^ carry[n];
                carry[n+1] = (a[n] & b[n]) | (carry[n] & (a[n] ^ b[n]));
            end
            add3[3] = carry[3];
        end
    endfunction

    function [4:0] add4;
        input [3:0] a;
        input [3:0] b;
        reg   [4:0] carry;
        integer     n;
        begin
            carry[0] = 1'b0;
            for (n = 0; n < 4; n = n + 1) begin
                add4[n]    = a[n] ^ b[n] ^ carry[n];
                carry[n+1] = (a[n] & b[n]) | (carry[n] & (a[n] ^ b[n]));
            end
            add4[4] = carry[4];
        end
    endfunction

    function [4:0] ones16;
        input [15:0] x;
        begin
            ones16 = add4(add3(ones4(x[3:0]), ones4(x[7:4])),
                          add3(ones4(x[11:8]), ones4(x[15:12])));
        end
    endfunction

    function [3:0] ones10;
        input [9:0] x;
        reg   [9:0] pair;           // two bits per pair
        reg   [2:0] low;
        reg   [2:0] high;
        integer     n;
        begin
            for (n = 0; n < 5; n = n + 1)
                pair[2*n +: 2] = {x[2*n] & x[2*n+1], x[2*n] ^ x[2*n+1]};
            low  = sum2(pair[1:0], pair[3:2]);
            high = sum2(pair[5:4], pair[7:6]);
            ones10 = {1'b0, low} + {1'b0, high} + {2'd0, pair[9:8]};
        end
    endfunction

    // LIST
    // Entries are held in list order, entry 0 first, the empty ones last. Each entry also
    // holds whether it goes ahead of every lane of the pair that merges next.
    reg [319:0] list_key;
    reg [79:0]  list_eta;
    reg [79:0]  list_phi;
    reg [15:0]  list_valid;
    reg [159:0] list_ahead;         // bit 10i+k: entry i goes ahead of lane k
    reg [3:0]   candidate_count;    // saturates at 13

    // PAIR IN MERGE
    reg [199:0] lane_key;
    reg [9:0]   lane_row;
    reg [9:0]   lane_late;
    reg [3:0]   lane_pair;
    reg [9:0]   lane_pass;          // cleared when no pair merges
    reg [99:0]  lane_rank;          // one-hot, passing lanes of the pair ahead of lane k

    // COMPARE
    // The pair that merges next is compared with the list as it stands and with the pair in
    // merge, so that the merge itself holds no comparator. The results move through the
    // merge with the entries they belong to.
    wire [159:0] entry_first;       // bit 10i+k: entry i stays ahead of next lane k
    wire [99:0]  lane_first;        // bit 10j+k: lane j in merge stays ahead of next lane k
    wire [99:0]  next_ahead;        // bit 10k+j: next lane j goes ahead of next lane k

    genvar i, j, k;
    generate
        for (k = 0; k < 10; k = k + 1) begin : g_next
            for (i = 0; i < 16; i = i + 1) begin : g_entry
                wire first;
                seed_beats order (
                    .a     (list_key[20*i +: 20]),
                    .b     (next_key[20*k +: 20]),
                    .tie   (1'b1),
                    .beats (first)
                );
                assign entry_first[10*i+k] = list_valid[i] & first;
            end

            for (j = 0; j < 10; j = j + 1) begin : g_lane
                wire first;
                seed_beats order (
                    .a     (lane_key[20*j +: 20]),
                    .b     (next_key[20*k +: 20]),
                    .tie   (1'b1),
                    .beats (first)
                );
                assign lane_first[10*j+k] = lane_pass[j] & first;
            end

            // Equal keys keep the evaluation order, column first and then eta.
            assign next_ahead[10*k+k] = 1'b0;
            for (j = k + 1; j < 10; j = j + 1) begin : g_pair
                wire first;
                seed_beats order (
                    .a     (next_key[20*k +: 20]),
                    .b     (next_key[20*j +: 20]),
                    .tie   (~(next_late[k] & ~next_late[j])),
                    .beats (first)
                );
                assign next_ahead[10*j+k] = first;
                assign next_ahead[10*k+j] = ~first;
            end
        end
    endgenerate

    reg [99:0] next_rank;
    reg [3:0]  lanes_ahead;
    integer    n, m, u;

    always @* begin
        next_rank = 100'd0;
        for (n = 0; n < 10; n = n + 1) begin
            lanes_ahead = ones10(next_ahead[10*n +: 10] & next_pass);
            for (u = 0; u < 10; u = u + 1)
                next_rank[10*n+u] = lanes_ahead == u[3:0];
        end
    end

    always @(posedge clk) begin
        if (compare_en) begin
            lane_key  <= next_key;
            lane_row  <= next_row;
            lane_late <= next_late;
            lane_pair <= next_pair;
            lane_rank <= next_rank;
        end
    end

    always @(posedge clk or posedge rst)
        if (rst)
            lane_pass <= 10'd0;
        else
            lane_pass <= compare_en ? next_pass : 10'd0;

    // MERGE
    // Entry i moves down by the number of passing lanes ahead of it. The moves never
    // decrease down the list, so four stages of 8, 4, 2 and 1 places spread the entries
    // without two of them meeting, and the lanes fill the gaps. A lane lands at the end of
    // the entries ahead of it plus the passing lanes ahead of it.
    localparam WIDTH = 41;          // key, eta, phi, valid, ahead of the next lanes

    wire [16*WIDTH-1:0] spread_0;
    wire [16*WIDTH-1:0] spread_1;
    wire [16*WIDTH-1:0] spread_2;
    wire [16*WIDTH-1:0] spread_3;
    wire [16*WIDTH-1:0] spread_4;
    wire [63:0]         move_0;
    wire [63:0]         move_1;
    wire [63:0]         move_2;
    wire [63:0]         move_3;
    wire [63:0]         unused_move;
    wire [15:0]         here_0 = 16'hffff;
    wire [15:0]         here_1;
    wire [15:0]         here_2;
    wire [15:0]         here_3;
    wire [15:0]         here_4;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_source
            assign spread_0[WIDTH*i +: WIDTH] = {list_key[20*i +: 20], list_eta[5*i +: 5],
                                                 list_phi[5*i +: 5], list_valid[i],
                                                 entry_first[10*i +: 10]};
            assign move_0[4*i +: 4] = ones10(lane_pass & ~list_ahead[10*i +: 10]);
        end
    endgenerate

    seed_spread #(.WIDTH(WIDTH), .STEP(8), .BIT(3)) spread_by_8 (
        .value_in (spread_0), .move_in (move_0), .here_in (here_0),
        .value_out(spread_1), .move_out(move_1), .here_out(here_1));
    seed_spread #(.WIDTH(WIDTH), .STEP(4), .BIT(2)) spread_by_4 (
        .value_in (spread_1), .move_in (move_1), .here_in (here_1),
        .value_out(spread_2), .move_out(move_2), .here_out(here_2));
    seed_spread #(.WIDTH(WIDTH), .STEP(2), .BIT(1)) spread_by_2 (
        .value_in (spread_2), .move_in (move_2), .here_in (here_2),
        .value_out(spread_3), .move_out(move_3), .here_out(here_3));
    seed_spread #(.WIDTH(WIDTH), .STEP(1), .BIT(0)) spread_by_1 (
        .value_in (spread_3), .move_in (move_3), .here_in (here_3),
        .value_out(spread_4), .move_out(unused_move), .here_out(here_4));

    wire [10*WIDTH-1:0] lane_value;

    generate
        for (k = 0; k < 10; k = k + 1) begin : g_lane_value
            wire [3:0] lane_index = k;
            assign lane_value[WIDTH*k +: WIDTH] = {lane_key[20*k +: 20], lane_index, lane_row[k],
                                                   lane_pair, lane_late[k], 1'b1,
                                                   lane_first[10*k +: 10]};
        end
    endgenerate

    reg [159:0] land;               // bit 10s+k: lane k lands in entry s
    reg [16:0]  prefix_end;         // one-hot, number of entries ahead of the lane

    always @* begin
        land = 160'd0;
        for (n = 0; n < 10; n = n + 1) begin
            prefix_end[0]  = ~list_ahead[n];
            for (m = 1; m < 16; m = m + 1)
                prefix_end[m] = list_ahead[10*(m-1)+n] & ~list_ahead[10*m+n];
            prefix_end[16] = list_ahead[150+n];
            for (m = 0; m < 16; m = m + 1)
                for (u = 0; u <= m && u < 10; u = u + 1)
                    land[10*m+n] = land[10*m+n] |
                                   (lane_pass[n] & lane_rank[10*n+u] & prefix_end[m-u]);
        end
    end

    // A lane and a spread entry never meet in one place, so the two are simply ORed.
    reg [16*WIDTH-1:0] next_value;
    integer            slot, lane;

    always @* begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            next_value[WIDTH*slot +: WIDTH] = {WIDTH{here_4[slot]}} & spread_4[WIDTH*slot +: WIDTH];
            for (lane = 0; lane < 10; lane = lane + 1)
                next_value[WIDTH*slot +: WIDTH] = next_value[WIDTH*slot +: WIDTH] |
                    ({WIDTH{land[10*slot+lane]}} & lane_value[WIDTH*lane +: WIDTH]);
        end
    end

    wire [319:0] next_list_key;
    wire [79:0]  next_eta;
    wire [79:0]  next_phi;
    wire [15:0]  next_valid;
    wire [159:0] next_list_ahead;
    wire [4:0]   total = {1'b0, candidate_count} + {1'b0, ones10(lane_pass)};

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_next_entry
            assign {next_list_key[20*i +: 20], next_eta[5*i +: 5], next_phi[5*i +: 5], next_valid[i],
                    next_list_ahead[10*i +: 10]} = next_value[WIDTH*i +: WIDTH];
        end
    endgenerate

    always @(posedge clk) begin
        list_key   <= next_list_key;
        list_eta   <= next_eta;
        list_phi   <= next_phi;
        list_ahead <= next_list_ahead;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            list_valid      <= 16'd0;
            candidate_count <= 4'd0;
        end else if (clear) begin
            list_valid      <= 16'd0;
            candidate_count <= 4'd0;
        end else begin
            list_valid      <= next_valid;
            candidate_count <= total > 5'd13 ? 4'd13 : total[3:0];
        end

    // EXIT
    // Seed i is the kept entry with exactly i kept entries ahead of it.
    reg [15:0] list_keep;
    reg [79:0] kept_ahead;
    reg [11:0] exit_valid;
    reg [59:0] exit_eta;
    reg [59:0] exit_phi;
    reg        pick;
    integer    seed, entry;

    always @* begin
        for (entry = 0; entry < 16; entry = entry + 1)
            list_keep[entry] = list_valid[entry] & ~near_fail[list_eta[5*entry +: 5]];
        for (entry = 0; entry < 16; entry = entry + 1)
            kept_ahead[5*entry +: 5] = ones16(list_keep & ((16'd1 << entry) - 16'd1));
        exit_valid = 12'd0;
        exit_eta   = 60'd0;
        exit_phi   = 60'd0;
        for (seed = 0; seed < 12; seed = seed + 1)
            for (entry = seed; entry < 16; entry = entry + 1) begin
                pick = list_keep[entry] && kept_ahead[5*entry +: 5] == seed[4:0];
                exit_valid[seed]      = exit_valid[seed] | pick;
                exit_eta[5*seed +: 5] = exit_eta[5*seed +: 5] |
                                        ({5{pick}} & list_eta[5*entry +: 5]);
                exit_phi[5*seed +: 5] = exit_phi[5*seed +: 5] |
                                        ({5{pick}} & list_phi[5*entry +: 5]);
            end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            seed_valid    <= 12'd0;
            seed_eta      <= 60'd0;
            seed_phi      <= 60'd0;
            seed_overflow <= 1'b0;
            seeds_ready   <= 1'b0;
        end else begin
            seeds_ready <= exit_en;
            if (exit_en) begin
                seed_valid    <= exit_valid;
                seed_eta      <= exit_eta;
                seed_phi      <= exit_phi;
                seed_overflow <= candidate_count > 4'd12;
            end
        end

endmodule
