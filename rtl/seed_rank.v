// Late-failed drop and rank of the list and the two tail quads into the twelve seeds.
module seed_rank (
    input  wire         clk,
    input  wire         rst,

    input  wire         rank_en,
    input  wire         exit_en,
    input  wire [19:0]  row_late_fail,

    input  wire [79:0]  list_eta,
    input  wire [79:0]  list_phi,
    input  wire [15:0]  list_valid,
    input  wire [24:0]  batch_eta,          // quad 26 to 29
    input  wire [24:0]  batch_phi,
    input  wire [4:0]   batch_pass,
    input  wire [24:0]  closing_eta,        // quad 30 to 1
    input  wire [24:0]  closing_phi,
    input  wire [4:0]   closing_pass,
    input  wire [79:0]  batch_after,        // bit 5i+j: entry i goes ahead of batch entry j
    input  wire [24:0]  batch_order,        // bit 5j+m: batch entry j goes ahead of entry m
    input  wire [79:0]  closing_after,
    input  wire [24:0]  closing_order,
    input  wire [24:0]  batch_before,       // bit 5j+m: batch entry j goes ahead of closing entry m
    input  wire [3:0]   candidates,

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

    function [2:0] ones5;
        input [4:0] x;
        reg   [2:0] low;
        begin
            low   = ones4(x[3:0]);
            ones5 = {low[2] | (low[1] & low[0] & x[4]), low[1] ^ (low[0] & x[4]), low[0] ^ x[4]};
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

    function [3:0] ones8;
        input [7:0] x;
        begin
            ones8 = add3(ones4(x[3:0]), ones4(x[7:4]));
        end
    endfunction

    function [3:0] ones10;
        input [9:0] x;
        begin
            ones10 = add3(ones5(x[4:0]), ones5(x[9:5]));
        end
    endfunction

    // SOURCES
    // Sources 0 to 15 are the list entries, 16 to 20 the batch of quad 26 to 29 and 21 to 25
    // that of quad 30 to 1. For every source, ahead_list holds the list entries and
    // ahead_batch the tail entries that go ahead of it.
    wire [129:0] source_eta   = {closing_eta, batch_eta, list_eta};
    wire [129:0] source_phi   = {closing_phi, batch_phi, list_phi};
    wire [25:0]  source_valid = {closing_pass, batch_pass, list_valid};
    reg  [415:0] ahead_list;        // bit 16s+i
    reg  [259:0] ahead_batch;       // bit 10s+j, tail source 16+j
    integer      s, i, j;

    always @* begin
        ahead_list  = 416'd0;
        ahead_batch = 260'd0;
        for (s = 0; s < 16; s = s + 1) begin
            for (i = 0; i < s; i = i + 1)
                ahead_list[16*s+i] = 1'b1;
            for (j = 0; j < 5; j = j + 1) begin
                ahead_batch[10*s+j]   = ~batch_after[5*s+j];
                ahead_batch[10*s+5+j] = ~closing_after[5*s+j];
            end
        end
        for (s = 0; s < 5; s = s + 1) begin
            for (i = 0; i < 16; i = i + 1) begin
                ahead_list[16*(16+s)+i] = batch_after[5*i+s];
                ahead_list[16*(21+s)+i] = closing_after[5*i+s];
            end
            for (j = 0; j < 5; j = j + 1) begin
                ahead_batch[10*(16+s)+j]   = batch_order[5*j+s];
                ahead_batch[10*(16+s)+5+j] = ~batch_before[5*s+j];
                ahead_batch[10*(21+s)+j]   = batch_before[5*j+s];
                ahead_batch[10*(21+s)+5+j] = closing_order[5*j+s];
            end
        end
    end

    // DROP AND COUNTS
    // row_late_fail holds the verdict from cycle 81 on. A source in or next to a late-failed
    // row is dropped. The kept sources ahead are counted in four groups here, the two halves
    // of the list and the two tail quads, and the counts are added at the exit.
    wire [19:0]  near_fail = row_late_fail | {row_late_fail[18:0], 1'b0} | {1'b0, row_late_fail[19:1]};
    wire [25:0]  keep;
    reg  [103:0] next_early_count;  // list entries 0 to 7
    reg  [103:0] next_late_count;   // list entries 8 to 15
    reg  [77:0]  next_batch_count;
    reg  [77:0]  next_closing_count;
    reg  [25:0]  next_eligible;
    reg  [3:0]   tail_ahead;
    reg          listed;
    reg  [15:0]  prefix;            // list entries ahead of the source
    integer      source;

    seed_keep drop (
        .near_fail (near_fail),
        .eta       (source_eta),
        .valid     (source_valid),
        .keep      (keep)
    );

    // A source is in the list of the event when fewer than 16 sources go ahead of it. The
    // list entries ahead of a tail entry are a prefix, so entry 15 - n decides for n tail
    // entries ahead.
    always @* begin
        for (source = 0; source < 26; source = source + 1) begin
            next_early_count[4*source +: 4]   = ones8(ahead_list[16*source +: 8] & keep[7:0]);
            next_late_count[4*source +: 4]    = ones8(ahead_list[16*source+8 +: 8] & keep[15:8]);
            next_batch_count[3*source +: 3]   = ones5(ahead_batch[10*source +: 5] & keep[20:16]);
            next_closing_count[3*source +: 3] = ones5(ahead_batch[10*source+5 +: 5] & keep[25:21]);
            tail_ahead = ones10(ahead_batch[10*source +: 10] & source_valid[25:16]);
            prefix     = ahead_list[16*source +: 16];
            if (source < 16)
                listed = {1'b0, tail_ahead} < 5'd16 - source[4:0];
            else
                listed = ~prefix[4'd15 - tail_ahead];
            next_eligible[source] = keep[source] & listed;
        end
    end

    reg [103:0] early_count;
    reg [103:0] late_count;
    reg [77:0]  batch_count;
    reg [77:0]  closing_count;
    reg [25:0]  eligible;

    always @(posedge clk)
        if (rank_en) begin
            early_count   <= next_early_count;
            late_count    <= next_late_count;
            batch_count   <= next_batch_count;
            closing_count <= next_closing_count;
            eligible      <= next_eligible;
        end

    // EXIT
    // Seed n is the eligible source with exactly n kept sources ahead of it.
    wire [311:0] pick;              // bit 12s+n: source s is seed n

    genvar source_index;
    generate
        for (source_index = 0; source_index < 26; source_index = source_index + 1) begin : g_slot
            seed_slot slot (
                .eligible     (eligible[source_index]),
                .early_count  (early_count[4*source_index +: 4]),
                .late_count   (late_count[4*source_index +: 4]),
                .batch_count  (batch_count[3*source_index +: 3]),
                .closing_count(closing_count[3*source_index +: 3]),
                .pick         (pick[12*source_index +: 12])
            );
        end
    endgenerate

    reg [11:0] exit_valid;
    reg [59:0] exit_eta;
    reg [59:0] exit_phi;
    integer    n, entry;

    always @* begin
        exit_valid = 12'd0;
        exit_eta   = 60'd0;
        exit_phi   = 60'd0;
        for (entry = 0; entry < 26; entry = entry + 1)
            for (n = 0; n < 12; n = n + 1) begin
                exit_valid[n]      = exit_valid[n] | pick[12*entry+n];
                exit_eta[5*n +: 5] = exit_eta[5*n +: 5] | ({5{pick[12*entry+n]}} & source_eta[5*entry +: 5]);
                exit_phi[5*n +: 5] = exit_phi[5*n +: 5] | ({5{pick[12*entry+n]}} & source_phi[5*entry +: 5]);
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
                seed_overflow <= candidates > 4'd12;
            end
        end

endmodule

