// Count of the kept sources ahead of one rank source, in a hierarchy of its own.
(* keep_hierarchy *)
module seed_count #(
    parameter WIDTH  = 16,
    parameter MASKED = 1            // 0: every bit counts, ahead is ignored
) (
    input  wire [WIDTH-1:0] ahead,
    input  wire [WIDTH-1:0] keep,
    output wire [4:0]       count
);

    // POPULATION COUNT
    // Written as plain logic so that it maps to LUTs and not to carry chains. Flattened,
    // synthesis built the count of each list entry from the one before, a chain through
    // the sources, so every count keeps a hierarchy of its own.
    function [2:0] ones4;
        input [3:0] x;
        begin
            ones4[0] = ^x;
            ones4[1] = ~(&x) & ((x[0] & x[1]) | (x[0] & x[2]) | (x[0] & x[3]) |
                                (x[1] & x[2]) | (x[1] & x[3]) | (x[2] & x[3]));
            ones4[2] = &x;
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

    wire [15:0] bits;

    generate
        if (WIDTH < 16) begin : g_pad
            assign bits[15:WIDTH] = {(16 - WIDTH){1'b0}};
        end
        if (MASKED) begin : g_masked
            assign bits[WIDTH-1:0] = ahead & keep;
        end else begin : g_all
            assign bits[WIDTH-1:0] = keep;
            wire unused = &{1'b0, ahead};
        end
    endgenerate

    wire [3:0]  low  = add3(ones4(bits[3:0]), ones4(bits[7:4]));
    wire [3:0]  high = add3(ones4(bits[11:8]), ones4(bits[15:12]));

    assign count = add4(low, high);

endmodule
