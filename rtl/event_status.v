// Event and link status of the main path for the register file.
module event_status (
    input  wire         clk,
    input  wire         rst,
    input  wire [6:0]   event_tick,
    input  wire         frame_valid,
    input  wire [19:0]  link_enable,
    input  wire [19:0]  row_good,                // from cycle 81
    input  wire [119:0] fifo_data,               // {frame_start, locked, word} per link
    input  wire [19:0]  fifo_valid,
    input  wire [3:0]   group_down,
    input  wire         counter_clear,

    output reg  [19:0]  link_locked,
    output reg  [19:0]  row_errors_set,          // one-cycle pulses
    output reg  [31:0]  event_count,
    output reg  [31:0]  row_fail_count
);

    // EVENT VALIDITY
    // The verdict of an event comes in cycle 81, in the next frame, so the frame's valid
    // flag is kept for one frame more.
    reg at_frame_start, at_verdict;
    reg valid_current, valid_event;

    always @(posedge clk) begin
        at_frame_start <= event_tick == 7'd71;
        at_verdict     <= event_tick == 7'd8;
    end

    always @(posedge clk)
        if (rst) begin
            valid_current <= 1'b0;
            valid_event   <= 1'b0;
        end else if (at_frame_start) begin
            valid_current <= frame_valid;
            valid_event   <= valid_current;
        end

    // ROW FAILURES
    wire [19:0] row_failed = ~row_good & link_enable;
    wire        count_event = at_verdict && valid_event;
    wire        count_fail  = count_event && |row_failed;

    always @(posedge clk)
        if (rst) begin
            row_errors_set <= 20'd0;
            event_count    <= 32'd0;
            row_fail_count <= 32'd0;
        end else begin
            row_errors_set <= count_event ? row_failed : 20'd0;
            event_count    <= (counter_clear ? 32'd0 : event_count) + {31'd0, count_event};
            row_fail_count <= (counter_clear ? 32'd0 : row_fail_count) + {31'd0, count_fail};
        end

    // LINK LOCK
    // The lock flag travels with every FIFO word, so it is taken whenever a word is there
    // and cleared while the link's group is held down.
    integer link;

    always @(posedge clk)
        if (rst)
            link_locked <= 20'd0;
        else
            for (link = 0; link < 20; link = link + 1)
                if (group_down[link / 5])
                    link_locked[link] <= 1'b0;
                else if (fifo_valid[link])
                    link_locked[link] <= fifo_data[6*link + 4];

endmodule
