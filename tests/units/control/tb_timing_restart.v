`timescale 1ps / 1ps

// Timing decoder restart: bunch reset released inside a trigger type message.
module tb_timing_restart;

    localparam CROSSING = 25000;
    localparam LINE_DELAY = 3000;           // ps, sender clock to timing line
    localparam TRIAL_CROSSINGS = 80;
    localparam MESSAGE_AT = 30;             // start bit of the trigger type message in a trial
    localparam FIRST_RELEASE = 14;          // reset request released MESSAGE_AT - 16 onwards
    localparam TRIALS = 30;

    // TIMING LINE
    reg bunch_clock = 1'b0;
    reg ttc_data = 1'b1;
    reg reset_request = 1'b1;

    reg broadcast_bit [0:TRIAL_CROSSINGS-1];
    reg [9:0] payload;
    integer n;

    task message;
        input integer start;
        input [1:0] command;
        input [7:0] data;
        integer k;
        begin
            payload = {command, data};
            broadcast_bit[start] = 1'b0;
            for (k = 0; k < 10; k = k + 1)
                broadcast_bit[start + 1 + k] = payload[9 - k];
            broadcast_bit[start + 11] = !(^payload);
        end
    endtask

    // Each trial holds the decoder in reset, sends the type message with data 0x00, releases
    // the reset at a later crossing and ends with an ECR that must be decoded.
    initial begin
        for (n = 0; n < TRIAL_CROSSINGS; n = n + 1)
            broadcast_bit[n] = 1'b1;
        message(MESSAGE_AT, 2'b10, 8'h00);
        message(MESSAGE_AT + 30, 2'b01, 8'h00);
    end

    // DESIGN
    wire rst_bunch;
    wire crossing_toggle, bunch_reset, accept, event_counter_reset, trigger_type_valid;
    wire [11:0] bunch_count, accept_bunch;
    wire [7:0] trigger_type;
    wire [15:0] bcr_count, ecr_count, trigger_type_count, reserved_count, parity_error_count;

    reset_sync #(.STAGES(3)) bunch_reset_sync (.clk(bunch_clock), .arst(reset_request), .rst(rst_bunch));

    timing_rx timing (
        .clk(bunch_clock),
        .rst(rst_bunch),
        .ttc_data_p(ttc_data),
        .bcr_value(12'd100),
        .crossing_toggle(crossing_toggle),
        .bunch_count(bunch_count),
        .bunch_reset(bunch_reset),
        .accept(accept),
        .accept_bunch(accept_bunch),
        .event_counter_reset(event_counter_reset),
        .trigger_type_valid(trigger_type_valid),
        .trigger_type(trigger_type),
        .bcr_count(bcr_count),
        .ecr_count(ecr_count),
        .trigger_type_count(trigger_type_count),
        .reserved_count(reserved_count),
        .parity_error_count(parity_error_count)
    );

    // CHECKS
    integer errors = 0;
    integer trial;
    integer bcr_pulses;

    always @(posedge bunch_clock)
        if (!rst_bunch && bunch_reset)
            bcr_pulses = bcr_pulses + 1;

    // RUN
    integer crossing, release_at;
    time    edge_time;
    integer bcr_expected;

    initial begin
        // +expect_bcr turns the expectation round, to see the check fail
        bcr_expected = $test$plusargs("expect_bcr") ? 1 : 0;
        edge_time = 100000;
        for (trial = 0; trial < TRIALS; trial = trial + 1) begin
            release_at = MESSAGE_AT - 16 + trial;
            bcr_pulses = 0;
            for (crossing = 0; crossing < TRIAL_CROSSINGS; crossing = crossing + 1) begin
                #(edge_time - $time);
                bunch_clock = 1'b1;
                if (crossing == 0)
                    reset_request = 1'b1;
                if (crossing == release_at)
                    reset_request = 1'b0;
                #(LINE_DELAY);
                ttc_data = 1'b0;
                #(CROSSING / 2 - LINE_DELAY);
                bunch_clock = 1'b0;
                #(LINE_DELAY);
                ttc_data = broadcast_bit[crossing];
                edge_time = edge_time + CROSSING;
            end
            if (bcr_pulses != bcr_expected || bcr_count != bcr_expected) begin
                $display("ERROR trial %0d, reset released at crossing %0d of the message: BCR decoded (%0d pulses, BCR_COUNT %0d, bunch count %0d)",
                         trial, release_at - MESSAGE_AT, bcr_pulses, bcr_count, bunch_count);
                errors = errors + 1;
            end
            if (ecr_count != 16'd1) begin
                $display("ERROR trial %0d, reset released at crossing %0d of the message: ECR_COUNT %0d after the closing ECR",
                         trial, release_at - MESSAGE_AT, ecr_count);
                errors = errors + 1;
            end
        end
        $display("checks: %0d trials, reset released from crossing %0d to %0d of the message",
                 TRIALS, -16, TRIALS - 17);
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED");
        $finish;
    end

endmodule
