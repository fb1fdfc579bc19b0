// Four-input join of coverage map terms: either hit, or the edge row at the seed column.

// Kept as its own cell for the same reason as gather_hit, so a tower takes eight LUT4s.
(* keep_hierarchy *)
module gather_join (
    input  wire first,
    input  wire second,
    input  wire edge_row,
    input  wire seed_column,
    output wire hit
);

    assign hit = first || second || (edge_row && seed_column);

endmodule
