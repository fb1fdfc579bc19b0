// Keep bits of the rank sources, in a hierarchy of their own so that each is built once.
(* keep_hierarchy *)
module seed_keep (
    input  wire [19:0]  near_fail,
    input  wire [129:0] eta,
    input  wire [25:0]  valid,
    output reg  [25:0]  keep
);

    integer source;

    always @*
        for (source = 0; source < 26; source = source + 1)
            keep[source] = valid[source] & ~near_fail[eta[5*source +: 5]];

endmodule
