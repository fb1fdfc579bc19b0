// One stage of the list spread: entries move down STEP places when their BIT is set.
module seed_spread #(
    parameter WIDTH = 23,
    parameter STEP  = 1,
    parameter BIT   = 0
) (
    input  wire [16*WIDTH-1:0] value_in,
    input  wire [47:0]         move_in,     // places to move, 3 bits per entry
    input  wire [15:0]         here_in,     // an entry sits in this place
    output wire [16*WIDTH-1:0] value_out,
    output wire [47:0]         move_out,
    output wire [15:0]         here_out
);

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_place
            wire leave = here_in[i] & move_in[3*i+BIT];
            wire arrive;
            if (i >= STEP) begin : g_inner
                assign arrive = here_in[i-STEP] & move_in[3*(i-STEP)+BIT];
                assign value_out[WIDTH*i +: WIDTH] = arrive ? value_in[WIDTH*(i-STEP) +: WIDTH] :
                                                              value_in[WIDTH*i +: WIDTH];
                assign move_out[3*i +: 3] = arrive ? move_in[3*(i-STEP) +: 3] : move_in[3*i +: 3];
            end else begin : g_first
                assign arrive = 1'b0;
                assign value_out[WIDTH*i +: WIDTH] = value_in[WIDTH*i +: WIDTH];
                assign move_out[3*i +: 3] = move_in[3*i +: 3];
            end
            assign here_out[i] = arrive | (here_in[i] & ~leave);
        end
    endgenerate

endmodule
