// Keep bits of the rank sources, in a hierarchy of their own so that each is built once.
(* keep_hierarchy *)
module seed_keep (
    input  wire [19:0]  row_late_fail,
    input  wire [319:0] list_near,      // bit 20s+r: a late fail of row r drops list entry s
    input  wire [59:0]  tail_near,      // bit 6s+k: row 4j - 1 + k drops tail entry s of band j
    input  wire [25:0]  valid,
    output reg  [25:0]  keep
);

    wire [21:0] band_rows = {1'b0, row_late_fail, 1'b0};   // bit i is row i - 1
    integer     source;
    integer     band;

    always @* begin
        for (source = 0; source < 16; source = source + 1)
            keep[source] = valid[source] & ~|(list_near[20*source +: 20] & row_late_fail);
        for (source = 0; source < 10; source = source + 1) begin
            band = source % 5;          // rows 4j - 1 to 4j + 4
            keep[16+source] = valid[16+source] & ~|(tail_near[6*source +: 6] & band_rows[4*band +: 6]);
        end
    end

endmodule
