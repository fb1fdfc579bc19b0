// Seed slot of one rank source, in a hierarchy of its own so that its decode is built once.
(* keep_hierarchy *)
module seed_slot (
    input  wire        eligible,
    input  wire [4:0]  list_count,
    input  wire [3:0]  tail_count,
    output wire [11:0] pick             // one-hot, the seed this source becomes
);

    wire [5:0] total = {1'b0, list_count} + {2'd0, tail_count};

    genvar n;
    generate
        for (n = 0; n < 12; n = n + 1) begin : g_seed
            assign pick[n] = eligible & total == n;
        end
    endgenerate

endmodule
