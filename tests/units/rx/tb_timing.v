`timescale 1ps / 1ps

// Timing line testbench: timing_rx and event_scheduler on the main PLL model.
module tb_timing;

    localparam CROSSINGS = 2700;
    localparam FIRST_EDGE = 2100000;        // ps, bunch edge of crossing 0, after PLL lock
    localparam CROSSING = 25000;
    localparam real PROC = 25000.0 / 3.0;
    localparam STROBE_CYCLES = 11;          // crossing start to strobe, proc cycles
    localparam SEEN_TICK = 7;
    localparam LINE_DELAY = 3000;           // ps, sender clock to timing line

    integer bcr_value;
    integer frame_phase;
    integer expected_phase;
    integer seed;

    initial begin
        if (!$value$plusargs("bcr_value=%d", bcr_value))
            bcr_value = 0;
        if (!$value$plusargs("frame_phase=%d", frame_phase))
            frame_phase = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        // a wrong expectation, which the checks must catch
        expected_phase = frame_phase;
        if ($test$plusargs("wrong_phase"))
            expected_phase = (frame_phase + 1) % 24;
    end

    // LINE PLAN
    reg     accept_bit    [0:CROSSINGS-1];
    reg     broadcast_bit [0:CROSSINGS-1];
    integer message_at    [0:CROSSINGS-1];  // message index whose parity bit is here, or -1
    integer message_command [0:63];
    integer message_data    [0:63];
    reg     message_good    [0:63];
    integer message_parity  [0:63];
    integer messages;
    reg     proc_reset_at [0:CROSSINGS-1];   // proc reset request over this crossing
    reg     bunch_reset_at [0:CROSSINGS-1];

    task send;
        input integer start;
        input integer command;
        input integer data;
        input         good;
        reg   [9:0]   payload;
        integer       k;
        begin
            payload = {command[1:0], data[7:0]};
            broadcast_bit[start] = 1'b0;
            for (k = 0; k < 10; k = k + 1)
                broadcast_bit[start + 1 + k] = payload[9 - k];
            broadcast_bit[start + 11] = good ? !(^payload) : (^payload);
            message_command[messages] = command;
            message_data[messages] = data;
            message_good[messages] = good;
            message_parity[messages] = start + 11;
            message_at[start + 11] = messages;
            messages = messages + 1;
        end
    endtask

    integer n, k, first_proc_reset;

    initial begin
        messages = 0;
        for (n = 0; n < CROSSINGS; n = n + 1) begin
            accept_bit[n] = n >= 8 && ($random(seed) & 7) == 0;
            broadcast_bit[n] = 1'b1;
            message_at[n] = -1;
            proc_reset_at[n] = 1'b0;
            bunch_reset_at[n] = 1'b0;
        end

        send(200, 0, 8'h00, 1);               // first BCR, frames align
        send(240, 1, 8'h00, 1);               // ECR
        send(252, 2, 8'h5A, 1);               // trigger type right after the ECR
        send(264, 2, 8'hC3, 1);
        send(290, 3, 8'h11, 1);               // reserved
        send(310, 0, 8'h00, 0);               // BCR with a parity error, ignored
        send(330, 2, 8'h77, 0);               // trigger type with a parity error
        send(400, 0, 8'hA5, 1);               // BCR with data bits, counter only
        send(470, 1, 8'hFF, 1);

        // proc resets alone, each followed by a BCR that aligns the frames again. The
        // three lengths differ by one proc cycle, so one release lands on each phase.
        for (k = 0; k < 3; k = k + 1) begin
            first_proc_reset = 600 + 300 * k;
            for (n = first_proc_reset; n < first_proc_reset + 4; n = n + 1)
                proc_reset_at[n] = 1'b1;
            for (n = first_proc_reset - 4; n < first_proc_reset + 12; n = n + 1)
                accept_bit[n] = 1'b1;
            send(first_proc_reset + 100, 0, 8'h00, 1);
            send(first_proc_reset + 150, 2, k, 1);
        end

        // bunch reset alone
        for (n = 1600; n < 1606; n = n + 1)
            bunch_reset_at[n] = 1'b1;
        for (n = 1596; n < 1612; n = n + 1)
            accept_bit[n] = 1'b1;
        send(1700, 0, 8'h00, 1);

        // messages back to back, a BCR late in the orbit and ECR bursts
        send(1800, 2, 8'h01, 1);
        send(1812, 2, 8'h02, 1);
        send(1824, 1, 8'h00, 1);
        send(1836, 3, 8'hEE, 1);
        send(2000, 0, 8'h00, 1);
        send(2300, 1, 8'h00, 1);
        send(2400, 2, 8'hFE, 1);
        send(2450, 0, 8'h00, 0);
        send(2470, 1, 8'h00, 0);
    end

    // CLOCKS AND TIMING LINE
    // The accept bit fills the first half of a crossing and the broadcast bit the
    // second, each launched LINE_DELAY after the clock edge that starts it.
    reg bunch_clk_in = 1'b0;
    reg ttc_data = 1'b1;

    integer line_crossing;
    time    line_edge;

    initial begin
        // 80 crossings before crossing 0 to lock the PLL
        for (line_crossing = 0; line_crossing < CROSSINGS + 80; line_crossing = line_crossing + 1) begin
            line_edge = FIRST_EDGE + (line_crossing - 80) * CROSSING;
            #(line_edge - $time);
            bunch_clk_in = 1'b1;
            #(line_edge + LINE_DELAY - $time);
            ttc_data = (line_crossing >= 80) ? accept_bit[line_crossing - 80] : 1'b0;
            #(line_edge + 12500 - $time);
            bunch_clk_in = 1'b0;
            #(line_edge + 12500 + LINE_DELAY - $time);
            ttc_data = (line_crossing >= 80) ? broadcast_bit[line_crossing - 80] : 1'b1;
        end
    end

    // MAIN PLL
    // The divider and phase settings of the main PLL in jf_clocks: VCO 480 MHz, proc on
    // CLKOS2 and bunch on CLKOS3, both with zero phase, so their rising edges coincide.
    wire clk_bunch;
    wire clk_proc;
    wire main_feedback;
    wire main_lock;
    wire [3:0] unused_pll;

    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (6),
        .FEEDBK_PATH  ("INT_OP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOS_ENABLE ("DISABLED"),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV   (4),
        .CLKOS2_CPHASE(3),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV   (12),
        .CLKOS3_CPHASE(11)
    ) main_pll (
        .CLKI(bunch_clk_in), .CLKFB(main_feedback), .CLKINTFB(main_feedback), .RST(1'b0),
        .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(unused_pll[0]), .CLKOS(unused_pll[1]),
        .CLKOS2(clk_proc), .CLKOS3(clk_bunch), .LOCK(main_lock), .INTLOCK(unused_pll[2]),
        .REFCLK(unused_pll[3])
    );

    // RESETS
    integer crossing_now;
    reg     proc_reset_request = 1'b0;
    reg     bunch_reset_request = 1'b0;
    wire    proc_rst;
    wire    bunch_rst;

    always @(posedge bunch_clk_in) begin
        crossing_now = ($time - FIRST_EDGE) / CROSSING;
        if (crossing_now >= 0 && crossing_now < CROSSINGS) begin
            proc_reset_request <= proc_reset_at[crossing_now];
            bunch_reset_request <= bunch_reset_at[crossing_now];
        end
    end

    // The third proc reset is one proc cycle longer than the second and two longer
    // than the first.
    reg proc_reset_stretch = 1'b0;
    always @(negedge proc_reset_request) begin
        proc_reset_stretch = 1'b1;
        #(((crossing_now - 600) / 300) * 8333 + 10);
        proc_reset_stretch = 1'b0;
    end

    reset_sync proc_reset_sync (
        .clk (clk_proc),
        .arst(!main_lock | proc_reset_request | proc_reset_stretch),
        .rst (proc_rst)
    );

    reset_sync bunch_reset_sync (
        .clk (clk_bunch),
        .arst(!main_lock | bunch_reset_request),
        .rst (bunch_rst)
    );

    // DESIGN
    wire        crossing_toggle;
    wire [11:0] bunch_count;
    wire        bunch_reset;
    wire        accept;
    wire [11:0] accept_bunch;
    wire        event_counter_reset;
    wire        trigger_type_valid;
    wire [7:0]  trigger_type;
    wire [15:0] bcr_count;
    wire [15:0] ecr_count;
    wire [15:0] trigger_type_count;
    wire [15:0] reserved_count;
    wire [15:0] parity_error_count;

    timing_rx timing (
        .clk                (clk_bunch),
        .rst                (bunch_rst),
        .ttc_data_p         (ttc_data),
        .bcr_value          (bcr_value[11:0]),
        .counter_clear      (1'b0),
        .crossing_toggle    (crossing_toggle),
        .bunch_count        (bunch_count),
        .bunch_reset        (bunch_reset),
        .accept             (accept),
        .accept_bunch       (accept_bunch),
        .event_counter_reset(event_counter_reset),
        .trigger_type_valid (trigger_type_valid),
        .trigger_type       (trigger_type),
        .bcr_count          (bcr_count),
        .ecr_count          (ecr_count),
        .trigger_type_count (trigger_type_count),
        .reserved_count     (reserved_count),
        .parity_error_count (parity_error_count)
    );

    wire [6:0]  event_tick;
    wire        frame_valid;
    wire [11:0] event_bcn;
    wire [1:0]  event_sequence;
    wire        accept_strobe;
    wire [11:0] accept_bcn;
    wire        ecr_strobe;
    wire        trigger_type_strobe;
    wire [7:0]  trigger_type_data;

    event_scheduler scheduler (
        .clk                (clk_proc),
        .rst                (proc_rst),
        .frame_phase        (frame_phase[4:0]),
        .crossing_toggle    (crossing_toggle),
        .bunch_count        (bunch_count),
        .bunch_reset        (bunch_reset),
        .accept             (accept),
        .accept_bunch       (accept_bunch),
        .event_counter_reset(event_counter_reset),
        .trigger_type_valid (trigger_type_valid),
        .trigger_type       (trigger_type),
        .event_tick         (event_tick),
        .frame_valid        (frame_valid),
        .event_bcn          (event_bcn),
        .event_sequence     (event_sequence),
        .accept_strobe      (accept_strobe),
        .accept_bcn         (accept_bcn),
        .ecr_strobe         (ecr_strobe),
        .trigger_type_strobe(trigger_type_strobe),
        .trigger_type_data  (trigger_type_data)
    );

    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("ERROR %0t ps: %0s", $time, message);
        end
    endtask

    // REFERENCE BUNCH COUNT
    // count of every crossing, and whether it is known (a BCR since the last bunch reset)
    integer count       [0:CROSSINGS-1];
    reg     count_known [0:CROSSINGS-1];
    reg     bunch_rst_mid [0:CROSSINGS-1];   // bunch reset seen in the middle of the crossing
    integer bcrs, ecrs, types, reserved, parity_errors;
    integer reference, message_index;

    initial begin
        #1;
        count[0] = 0;
        count_known[0] = 1'b0;
        for (reference = 1; reference < CROSSINGS; reference = reference + 1) begin
            count[reference] = (count[reference-1] == 3563) ? 0 : count[reference-1] + 1;
            // bunch_count shows a crossing two crossings later, so a bunch reset there
            // already loses it
            count_known[reference] = count_known[reference-1] &&
                                     !(reference + 1 < CROSSINGS && bunch_reset_at[reference+1]) &&
                                     !(reference + 2 < CROSSINGS && bunch_reset_at[reference+2]);
            message_index = message_at[reference-1];
            if (message_index >= 0 && message_good[message_index] && message_command[message_index] == 0) begin
                count[reference] = bcr_value;
                count_known[reference] = 1'b1;
            end
        end
    end

    // status counters restart with the bunch reset
    task count_messages;
        integer item_number;
        begin
            bcrs = 0;
            ecrs = 0;
            types = 0;
            reserved = 0;
            parity_errors = 0;
            for (item_number = 0; item_number < messages; item_number = item_number + 1)
                if (message_parity[item_number] > 1610) begin
                    if (!message_good[item_number])
                        parity_errors = parity_errors + 1;
                    else if (message_command[item_number] == 0)
                        bcrs = bcrs + 1;
                    else if (message_command[item_number] == 1)
                        ecrs = ecrs + 1;
                    else if (message_command[item_number] == 2)
                        types = types + 1;
                    else
                        reserved = reserved + 1;
                end
        end
    endtask

    integer middle_crossing;

    always @(negedge clk_bunch) begin
        middle_crossing = ($time - FIRST_EDGE) / CROSSING;
        if (middle_crossing >= 0 && middle_crossing < CROSSINGS)
            bunch_rst_mid[middle_crossing] = bunch_rst;
    end

    // PROC CYCLE MONITOR
    time    cycle_start;
    integer cycle_index;                       // proc cycles from crossing 0
    reg     proc_rst_cycle [0:3*CROSSINGS-1];
    time    frame_start;                       // T0 of the aligned frames
    integer frame_crossing;
    reg     aligned;
    reg     bcr_armed;
    integer phase_of;
    integer relative, frame_number, expected_tick, crossing_of_strobe, item;
    integer strobe_crossing, strobe_message;
    integer accepts_expected, accepts_seen, first_cycle_accepts, strobes_checked;
    integer alignments;
    reg     expect_accept, expect_ecr, expect_type;
    integer expect_type_data;
    reg     deliverable;
    reg     proc_rst_last;
    integer released_cycle;

    initial begin
        aligned = 1'b0;
        bcr_armed = 1'b0;
        accepts_expected = 0;
        accepts_seen = 0;
        first_cycle_accepts = 0;
        strobes_checked = 0;
        alignments = 0;
        proc_rst_last = 1'b1;
        released_cycle = -10;
    end

    always @(posedge clk_proc) begin
        cycle_start = $time;
        cycle_index = $rtoi(($time - FIRST_EDGE) / PROC + 0.5);
    end

    function modulo_24_matches;
        input integer value;
        begin
            modulo_24_matches = (value % 24) == expected_phase;
        end
    endfunction

    always @(negedge clk_proc) if (cycle_index >= 0 && cycle_index < 3 * CROSSINGS - 30) begin
        proc_rst_cycle[cycle_index] = proc_rst;
        if (proc_rst_last && !proc_rst)
            released_cycle = cycle_index;
        proc_rst_last = proc_rst;

        // reference alignment: the first BCR seen after a proc reset, then the first
        // crossing from it whose count matches FRAME_PHASE
        if (proc_rst) begin
            aligned = 1'b0;
            bcr_armed = 1'b0;
        end else if (!aligned && cycle_index % 3 == 0) begin
            // the crossing that starts in this cycle, seen by proc SEEN_TICK cycles later
            crossing_of_strobe = cycle_index / 3;
            if (crossing_of_strobe >= 1 && cycle_index + SEEN_TICK >= released_cycle) begin
                strobe_message = message_at[crossing_of_strobe - 1];
                if (strobe_message >= 0 && message_good[strobe_message] && message_command[strobe_message] == 0)
                    bcr_armed = 1'b1;
                if (bcr_armed && count_known[crossing_of_strobe] &&
                    modulo_24_matches(count[crossing_of_strobe])) begin
                    aligned = 1'b1;
                    frame_crossing = crossing_of_strobe;
                    alignments = alignments + 1;
                end
            end
        end

        // frames
        if (aligned) begin
            relative = cycle_index - 3 * frame_crossing;
            expected_tick = relative % 72;
            frame_number = relative / 72;
            if (relative >= SEEN_TICK + 1) begin
                if (frame_valid !== 1'b1)
                    fail("frame_valid low in an aligned frame");
                if (event_tick !== expected_tick)
                    fail("event_tick off the frame");
                if (expected_tick >= SEEN_TICK + 1) begin
                    item = frame_crossing + 24 * frame_number;
                    if (count_known[item] && event_bcn !== count[item])
                        fail("event_bcn differs from the frame's bunch count");
                    if (event_sequence !== frame_number % 4)
                        fail("event_sequence wrong");
                end
            end else if (frame_valid !== 1'b0)
                fail("frame_valid high before the aligned frame");
        end else if (!proc_rst && frame_valid !== 1'b0)
            fail("frame_valid high without alignment");

        if (!proc_rst && (event_tick === 7'bx || frame_valid === 1'bx || accept_strobe === 1'bx ||
                          ecr_strobe === 1'bx || trigger_type_strobe === 1'bx))
            fail("unknown control output after reset");

        // strobes, STROBE_CYCLES after the crossing of the bit
        expect_accept = 1'b0;
        expect_ecr = 1'b0;
        expect_type = 1'b0;
        deliverable = 1'b0;
        if (cycle_index >= STROBE_CYCLES && (cycle_index - STROBE_CYCLES) % 3 == 0) begin
            strobe_crossing = (cycle_index - STROBE_CYCLES) / 3;
            deliverable = strobe_crossing >= 1 && !proc_rst_cycle[cycle_index - 1] &&
                          !bunch_rst_mid[strobe_crossing] && !bunch_rst_mid[strobe_crossing + 1] &&
                          !bunch_rst_mid[strobe_crossing + 2] && !bunch_rst_mid[strobe_crossing + 3];
            expect_accept = deliverable && accept_bit[strobe_crossing];
            strobe_message = message_at[strobe_crossing];
            if (deliverable && strobe_message >= 0 && message_good[strobe_message]) begin
                expect_ecr = message_command[strobe_message] == 1;
                expect_type = message_command[strobe_message] == 2;
                expect_type_data = message_data[strobe_message];
            end
        end
        if (expect_accept)
            accepts_expected = accepts_expected + 1;
        if (accept_strobe)
            accepts_seen = accepts_seen + 1;
        if (accept_strobe !== expect_accept)
            fail("accept strobe missing or extra");
        else if (expect_accept) begin
            strobes_checked = strobes_checked + 1;
            if (cycle_index - 1 == released_cycle)
                first_cycle_accepts = first_cycle_accepts + 1;
            if (count_known[strobe_crossing] && accept_bcn !== count[strobe_crossing])
                fail("accept_bcn differs from the crossing's bunch count");
        end
        if (ecr_strobe !== expect_ecr)
            fail("ECR strobe missing or extra");
        if (trigger_type_strobe !== expect_type)
            fail("trigger type strobe missing or extra");
        else if (expect_type && trigger_type_data !== expect_type_data)
            fail("trigger type data wrong");
    end

    // END
    initial begin
        #(FIRST_EDGE + (CROSSINGS - 20) * CROSSING);
        $display("alignments %0d, accepts %0d expected %0d seen, %0d in the first cycle after a reset",
                 alignments, accepts_expected, accepts_seen, first_cycle_accepts);
        count_messages;
        $display("counters: bcr %0d ecr %0d type %0d reserved %0d parity %0d",
                 bcr_count, ecr_count, trigger_type_count, reserved_count, parity_error_count);
        if (bcr_count != bcrs || ecr_count != ecrs || trigger_type_count != types ||
            reserved_count != reserved || parity_error_count != parity_errors)
            fail("status counters differ");
        if (alignments != 4)
            fail("frames did not align once per proc reset");
        if (first_cycle_accepts == 0)
            fail("no accept in the first cycle after a proc reset");
        if (accepts_expected < 200)
            fail("too few accepts checked");
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED, %0d errors", errors);
        $finish;
    end

endmodule
