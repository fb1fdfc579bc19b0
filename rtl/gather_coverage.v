// Coverage map of an event's discs and the count of uncovered towers in good rows.
module gather_coverage (
    input  wire         clk,
    input  wire         clear,          // empties the map
    input  wire [3:0]   seed_valid,     // four seeds of this cycle, low when none
    input  wire [19:0]  seed_eta,
    input  wire [19:0]  seed_phi,
    input  wire [19:0]  good,
    input  wire         count_load,
    output wire [639:0] uncovered,      // row r in bits 32r + 31 to 32r
    output reg  [9:0]   uncovered_count
);

    // DISC OF EACH SEED
    // The tables are registered, so seeds given in cycle c enter the map at the end of c + 1.
    wire [159:0] next_row_level;
    wire [79:0]  next_row_edge;
    wire [255:0] next_column_need;
    wire [127:0] next_column_seed;
    reg  [159:0] row_level;            // per seed, 2 bits per row
    reg  [79:0]  row_edge;
    reg  [255:0] column_need;          // per seed, 2 bits per column
    reg  [127:0] column_seed;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : seeds
            gather_reach reach (
                .valid       (seed_valid[s]),
                .eta         (seed_eta[5*s +: 5]),
                .phi         (seed_phi[5*s +: 5]),
                .row_level   (next_row_level[40*s +: 40]),
                .row_edge    (next_row_edge[20*s +: 20]),
                .column_need (next_column_need[64*s +: 64]),
                .column_seed (next_column_seed[32*s +: 32])
            );
        end
    endgenerate

    always @(posedge clk) begin
        row_level   <= next_row_level;
        row_edge    <= next_row_edge;
        column_need <= next_column_need;
        column_seed <= next_column_seed;
    end

    // MAP
    genvar q;
    genvar e;

    // A tower is only ever set between two clears, so the hit drives the flip-flop enable.
    reg  [639:0] map;
    wire [639:0] hit;

    generate
        for (e = 0; e < 20; e = e + 1) begin : map_rows
            for (q = 0; q < 32; q = q + 1) begin : map_towers
                wire [3:0] main_hit;
                wire [2:0] joined;

                for (s = 0; s < 4; s = s + 1) begin : parts
                    gather_hit main (
                        .level (row_level[40*s + 2*e +: 2]),
                        .need  (column_need[64*s + 2*q +: 2]),
                        .hit   (main_hit[s])
                    );
                end

                gather_join first_join (
                    .first       (main_hit[0]),
                    .second      (main_hit[1]),
                    .edge_row    (row_edge[e]),
                    .seed_column (column_seed[q]),
                    .hit         (joined[0])
                );

                gather_join second_join (
                    .first       (main_hit[2]),
                    .second      (main_hit[3]),
                    .edge_row    (row_edge[20 + e]),
                    .seed_column (column_seed[32 + q]),
                    .hit         (joined[1])
                );

                gather_join third_join (
                    .first       (joined[0]),
                    .second      (joined[1]),
                    .edge_row    (row_edge[40 + e]),
                    .seed_column (column_seed[64 + q]),
                    .hit         (joined[2])
                );

                gather_join last_join (
                    .first       (joined[2]),
                    .second      (1'b0),
                    .edge_row    (row_edge[60 + e]),
                    .seed_column (column_seed[96 + q]),
                    .hit         (hit[32*e + q])
                );
            end
        end
    endgenerate

    integer tower;

    always @(posedge clk)
        for (tower = 0; tower < 640; tower = tower + 1)
            if (clear)
                map[tower] <= 1'b0;
            else if (hit[tower])
                map[tower] <= 1'b1;

    assign uncovered = ~map;

    // COUNT
    // The complete map is counted in three cycles of at most three adder levels: the rows,
    // groups of four rows, and the five group counts. A failed row is cleared through the
    // synchronous reset of its count.
    function [2:0] ones;
        input [3:0] bits;
        case (bits)
            4'b0000:                            ones = 3'd0;
            4'b0001, 4'b0010, 4'b0100, 4'b1000: ones = 3'd1;
            4'b0111, 4'b1011, 4'b1101, 4'b1110: ones = 3'd3;
            4'b1111:                            ones = 3'd4;
            default:                            ones = 3'd2;
        endcase
    endfunction

    wire [479:0] nibble_count;
    wire [119:0] row_sum;
    reg  [119:0] row_count;

    generate
        for (e = 0; e < 20; e = e + 1) begin : row_counts
            for (q = 0; q < 8; q = q + 1) begin : nibbles
                assign nibble_count[24*e + 3*q +: 3] = ones(~map[32*e + 4*q +: 4]);
            end

            gather_tree #(
                .COUNT  (8),
                .WIDTH  (3),
                .LEVELS (3)
            ) row_tree (
                .clk   (clk),
                .terms (nibble_count[24*e +: 24]),
                .sum   (row_sum[6*e +: 6])
            );

            always @(posedge clk)
                row_count[6*e +: 6] <= good[e] ? row_sum[6*e +: 6] : 6'd0;
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] count_sum;          // at most 640
    /* verilator lint_on UNUSEDSIGNAL */

    gather_tree #(
        .COUNT      (20),
        .WIDTH      (6),
        .LEVELS     (5),
        .REGISTERED (16'b0000_0000_0000_0010)
    ) count_tree (
        .clk   (clk),
        .terms (row_count),
        .sum   (count_sum)
    );

    always @(posedge clk)
        if (count_load)
            uncovered_count <= count_sum[9:0];

endmodule
