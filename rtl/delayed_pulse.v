// Pulse of a given length that starts a given time after its request.
module delayed_pulse #(
    parameter integer WIDTH = 17
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             start,      // taken only between pulses
    input  wire [WIDTH-1:0] delay,      // cycles from the start to the pulse, at least 1
    input  wire [WIDTH-1:0] length,     // at least 1
    output reg              pulse
);

    localparam [WIDTH-1:0] ONE = {{(WIDTH - 1){1'b0}}, 1'b1};

    reg [WIDTH-1:0] timer;
    reg             waiting;

    always @(posedge clk or posedge rst)
        if (rst) begin
            timer   <= {WIDTH{1'b0}};
            waiting <= 1'b0;
            pulse   <= 1'b0;
        end else begin
            if (start && !waiting && !pulse) begin
                waiting <= 1'b1;
                timer   <= delay;
            end else if (waiting) begin
                timer <= timer - ONE;
                if (timer == ONE) begin
                    waiting <= 1'b0;
                    pulse   <= 1'b1;
                    timer   <= length;
                end
            end else if (pulse) begin
                timer <= timer - ONE;
                if (timer == ONE)
                    pulse <= 1'b0;
            end
        end

endmodule
