// Seed order of two unsigned values on one carry chain.
module seed_beats #(
    parameter WIDTH = 12
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             tie,        // a wins when the values are equal
    output wire             beats
);

    // a - b - 1 + tie is not negative exactly when a beats b. The tie bit rides in as the
    // lowest bit of a so that the carry chain takes it as its carry in.
    wire [WIDTH+1:0] difference = {1'b0, a, tie} - {1'b0, b, 1'b1};

    assign beats = ~difference[WIDTH+1];

    wire unused = &{1'b0, difference[WIDTH:0]};

endmodule
