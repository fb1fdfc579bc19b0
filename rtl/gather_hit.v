// Main term of a coverage map hit: the row level of a seed against the column need.

// Kept as its own cell so that it stays one LUT4. Flattened, ABC maps the terms of a tower
// into wide multiplexers and the map grows by more than half.
(* keep_hierarchy *)
module gather_hit (
    input  wire [1:0] level,
    input  wire [1:0] need,
    output wire       hit
);

    assign hit = level > need;

endmodule
