// BUSY register with its event and word flags and the forcing causes.
module busy_control (
    input  wire         clk,
    input  wire         rst,
    input  wire         fifo_write_reset,      // fragment FIFO write side, held through an eth reset

    input  wire [6:0]   events_pending,        // E
    input  wire [11:0]  fifo_words,            // W
    input  wire         l1id_valid,

    input  wire [4:0]   busy_events,
    input  wire [11:0]  busy_words_on,
    input  wire [11:0]  busy_words_off,
    input  wire         counter_clear,

    output reg          busy,
    output wire         event_flag,
    output reg          word_flag,
    output reg  [31:0]  busy_cycles,
    output reg          busy_pulse
);

    // FLAGS
    // Thresholds are compared every cycle, so a new setting acts through the same compare.
    assign event_flag = events_pending >= {2'b0, busy_events};

    wire word_on = fifo_words >= busy_words_on;
    wire word_off = fifo_words < busy_words_on && fifo_words < busy_words_off;
    wire word_next = word_on || (word_flag && !word_off);

    always @(posedge clk or posedge rst)
        if (rst)
            word_flag <= 1'b0;
        else
            word_flag <= word_next;

    // BUSY REGISTER
    // Set asynchronously while proc or the FIFO write side is in reset, so the pad holds
    // BUSY even when the proc clock has stopped with the main PLL. It also starts set at
    // configuration, before any edge of the set input.
    wire force_busy = rst || fifo_write_reset;

    initial busy = 1'b1;

    always @(posedge clk or posedge force_busy)
        if (force_busy)
            busy <= 1'b1;
        else
            busy <= event_flag || word_next || !l1id_valid;

    // COUNT AND STICKY
    reg busy_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            busy_cycles <= 32'd0;
            busy_last   <= 1'b0;
            busy_pulse  <= 1'b0;
        end else begin
            busy_last  <= busy;
            busy_pulse <= busy && !busy_last;
            if (counter_clear)
                busy_cycles <= 32'd0;
            else if (busy)
                busy_cycles <= busy_cycles + 32'd1;
        end

endmodule
