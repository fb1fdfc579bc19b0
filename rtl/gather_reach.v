// Row levels and column needs of one seed's disc for the coverage map.

// Kept as its own cell, because flattened, ABC copies these tables into each of the 640
// tower cones of the map and nearly triples its size.
(* keep_hierarchy *)
module gather_reach (
    input  wire         valid,
    input  wire [4:0]   eta,
    input  wire [4:0]   phi,
    output wire [39:0]  row_level,     // per row, 3 at eta distance 0 down to 1 at 4, else 0
    output wire [19:0]  row_edge,      // row at eta distance 5
    output wire [63:0]  column_need,   // per column, 0 to 2 for phi distance 0 to 3, 4, 5, else 3
    output wire [31:0]  column_seed    // column of the seed
);

    // A tower at eta distance 0 to 4 is in the disc when its row level exceeds its column
    // need. The rows at eta distance 5 take the seed column alone. Both tables depend on a
    // 5-bit position only.
    function [63:0] need_table;
        input integer column;
        integer seed;
        integer distance;
        begin
            need_table = 64'd0;
            for (seed = 0; seed < 32; seed = seed + 1) begin
                distance = (column - seed + 32) % 32;
                if (distance > 16)
                    distance = 32 - distance;
                need_table[2*seed +: 2] = distance <= 3 ? 2'd0 :
                                          distance == 4 ? 2'd1 :
                                          distance == 5 ? 2'd2 : 2'd3;
            end
        end
    endfunction

    // Entry eta is {edge, level}.
    function [95:0] row_table;
        input integer row;
        integer seed;
        integer distance;
        begin
            row_table = 96'd0;
            for (seed = 0; seed < 20; seed = seed + 1) begin
                distance = row > seed ? row - seed : seed - row;
                row_table[3*seed +: 3] = distance == 0 ? 3'b011 :
                                         distance <= 3 ? 3'b010 :
                                         distance == 4 ? 3'b001 :
                                         distance == 5 ? 3'b100 : 3'b000;
            end
        end
    endfunction

    genvar q;
    genvar e;
    generate
        for (q = 0; q < 32; q = q + 1) begin : columns
            localparam [63:0] NEED = need_table(q);

            assign column_need[2*q +: 2] = NEED[2*phi +: 2];
            assign column_seed[q]        = phi == q;
        end

        for (e = 0; e < 20; e = e + 1) begin : rows
            localparam [95:0] ROW = row_table(e);

            wire [2:0] entry = ROW[3*eta +: 3];

            assign row_level[2*e +: 2] = valid ? entry[1:0] : 2'd0;
            assign row_edge[e]         = valid && entry[2];
        end
    endgenerate

endmodule
