`timescale 1ns / 1ps

module tb_jet_output;

    localparam real HALF_BIT   = 1.042;     // proc period 8 x 1.042 ns, 120 MHz within 0.04%
    localparam      MAX_ERRORS = 20;

    // DUT
    reg          clk = 1'b0;
    reg          eclk = 1'b0;
    reg  [1:0]   clock_on = 2'b11;
    wire [1:0]   tx_eclk = {eclk, eclk} & clock_on;

    reg          rst = 1'b1;
    reg  [6:0]   event_tick = 7'd0;
    reg          frame_valid = 1'b0;
    reg  [11:0]  event_bcn = 12'd0;
    reg  [1:0]   event_sequence = 2'd0;
    reg          busy_level = 1'b0;
    reg  [19:0]  row_good = 20'd0;
    reg          seed_overflow = 1'b0;
    reg          jets_ready = 1'b0;
    reg  [11:0]  jet_valid = 12'd0;
    reg  [179:0] jet_sum = 180'd0;
    reg  [11:0]  jet_saturated = 12'd0;
    reg  [59:0]  jet_eta = 60'd0;
    reg  [59:0]  jet_phi = 60'd0;
    reg  [9:0]   uncovered_count = 10'd0;
    reg          uncovered_sum_load = 1'b0;
    reg  [17:0]  uncovered_sum_next = 18'd0;

    wire [9:0]   tx_data;
    wire [1:0]   tx_clk;
    wire [39:0]  record_tick;
    wire         record_tick_valid;
    wire [13:0]  density;
    wire [19:0]  event_row_good;
    wire [9:0]   event_uncovered_count;
    wire         event_seed_overflow;

    jet_output dut (
        .clk                   (clk),
        .rst                   (rst),
        .tx_eclk               (tx_eclk),
        .event_tick            (event_tick),
        .frame_valid           (frame_valid),
        .event_bcn             (event_bcn),
        .event_sequence        (event_sequence),
        .busy_level            (busy_level),
        .row_good              (row_good),
        .seed_overflow         (seed_overflow),
        .jets_ready            (jets_ready),
        .jet_valid             (jet_valid),
        .jet_sum               (jet_sum),
        .jet_saturated         (jet_saturated),
        .jet_eta               (jet_eta),
        .jet_phi               (jet_phi),
        .uncovered_count       (uncovered_count),
        .uncovered_sum_load    (uncovered_sum_load),
        .uncovered_sum_next    (uncovered_sum_next),
        .tx_data               (tx_data),
        .tx_clk                (tx_clk),
        .record_tick           (record_tick),
        .record_tick_valid     (record_tick_valid),
        .density               (density),
        .event_row_good        (event_row_good),
        .event_uncovered_count (event_uncovered_count),
        .event_seed_overflow   (event_seed_overflow)
    );

    // ONE CYCLE OF THE SCHEDULE
    reg          line_rst;
    reg  [1:0]   line_clock_on;
    reg  [6:0]   line_tick;
    reg          line_valid;
    reg  [11:0]  line_bcn;
    reg  [1:0]   line_sequence;
    reg          line_busy;
    reg  [19:0]  line_row_good;
    reg          line_overflow;
    reg          line_jets_ready;
    reg  [11:0]  line_jet_valid;
    reg  [179:0] line_jet_sum;
    reg  [11:0]  line_jet_saturated;
    reg  [59:0]  line_jet_eta;
    reg  [59:0]  line_jet_phi;
    reg  [9:0]   line_count;
    reg          line_sum_load;
    reg  [17:0]  line_sum;
    reg          lane_check;
    reg  [15:0]  lane_event;
    reg  [3:0]   lane_tick;
    reg  [39:0]  lane_expected;
    reg  [1:0]   pin_check;
    reg  [1:0]   frozen_check;
    reg  [15:0]  pin_event;
    reg  [3:0]   pin_tick;
    reg  [39:0]  pin_expected;
    reg          entry_check;
    reg  [19:0]  entry_row_good;
    reg  [9:0]   entry_count;
    reg          entry_overflow;
    reg          density_check;
    reg  [13:0]  density_expected;

    integer file;
    integer status;
    integer cycles;
    integer cycle;
    integer errors = 0;
    integer lane_errors = 0;
    integer pin_errors = 0;
    integer clock_errors = 0;
    integer frozen_errors = 0;
    integer valid_errors = 0;
    integer entry_errors = 0;
    integer density_errors = 0;
    integer entry_checks = 0;
    integer density_checks = 0;
    integer lane_checks = 0;
    integer pin_checks = 0;
    integer frozen_checks = 0;
    integer record_ticks = 0;
    reg [1023:0] path;

    task read_line;
        begin
            status = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                             line_rst, line_clock_on, line_tick, line_valid, line_bcn, line_sequence,
                             line_busy, line_row_good, line_overflow, line_jets_ready, line_jet_valid,
                             line_jet_sum, line_jet_saturated, line_jet_eta, line_jet_phi, line_count,
                             line_sum_load, line_sum, lane_check, lane_event, lane_tick, lane_expected,
                             pin_check, frozen_check, pin_event, pin_tick, pin_expected,
                             entry_check, entry_row_good, entry_count, entry_overflow,
                             density_check, density_expected);
            if (status != 33) begin
                $display("ERROR schedule: line for cycle %0d has %0d fields", cycle, status);
                $display("TEST FAILED");
                $finish;
            end
        end
    endtask

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= MAX_ERRORS)
                $display("ERROR %0s", text);
        end
    endtask

    // PIN SAMPLES
    // Bit k of a cycle is taken in the middle of its bit time. Lane l then holds
    // tick bits 4l+3 (k = 0) down to 4l (k = 3), the clocks 1, 0, 1, 0.
    reg [39:0] pin_word;
    reg [3:0]  clock_bits [0:1];
    reg [9:0]  last_data;
    reg [1:0]  last_clock;
    reg [1:0]  group_moved;

    task sample;
        input integer k;
        integer lane;
        integer group;
        begin
            for (lane = 0; lane < 10; lane = lane + 1) begin
                pin_word[4*lane + 3 - k] = tx_data[lane];
                if (frozen_check[lane / 5] && tx_data[lane] !== last_data[lane])
                    group_moved[lane / 5] = 1'b1;
            end
            for (group = 0; group < 2; group = group + 1) begin
                clock_bits[group][3 - k] = tx_clk[group];
                if (frozen_check[group] && tx_clk[group] !== last_clock[group])
                    group_moved[group] = 1'b1;
            end
            last_data = tx_data;
            last_clock = tx_clk;
        end
    endtask

    task check_lane_word;
        begin
            if (lane_check) begin
                lane_checks = lane_checks + 1;
                if (lane_tick != 4'hF)
                    record_ticks = record_ticks + 1;
                if (record_tick !== lane_expected) begin
                    lane_errors = lane_errors + 1;
                    fail("lane_word");
                    if (errors <= MAX_ERRORS)
                        $display("  cycle %0d event %0d tick %0d: record_tick %h, expected %h",
                                 cycle, lane_event, lane_tick, record_tick, lane_expected);
                end
                if (record_tick_valid !== (lane_tick != 4'hF)) begin
                    valid_errors = valid_errors + 1;
                    fail("tick_valid");
                    if (errors <= MAX_ERRORS)
                        $display("  cycle %0d event %0d tick %0d: record_tick_valid %b",
                                 cycle, lane_event, lane_tick, record_tick_valid);
                end
            end
        end
    endtask

    task check_entry;
        begin
            if (entry_check) begin
                entry_checks = entry_checks + 1;
                if (event_row_good !== entry_row_good || event_uncovered_count !== entry_count ||
                    event_seed_overflow !== entry_overflow) begin
                    entry_errors = entry_errors + 1;
                    fail("entry");
                    if (errors <= MAX_ERRORS)
                        $display("  cycle %0d: row_good %h n %0d overflow %b, expected %h %0d %b",
                                 cycle, event_row_good, event_uncovered_count, event_seed_overflow,
                                 entry_row_good, entry_count, entry_overflow);
                end
            end
            if (density_check) begin
                density_checks = density_checks + 1;
                if (density !== density_expected) begin
                    density_errors = density_errors + 1;
                    fail("density");
                    if (errors <= MAX_ERRORS)
                        $display("  cycle %0d: density %0d, expected %0d", cycle, density,
                                 density_expected);
                end
            end
        end
    endtask

    task check_pins;
        integer group;
        begin
            for (group = 0; group < 2; group = group + 1) begin
                if (pin_check[group]) begin
                    pin_checks = pin_checks + 1;
                    if (pin_word[20*group +: 20] !== pin_expected[20*group +: 20]) begin
                        pin_errors = pin_errors + 1;
                        fail("pins");
                        if (errors <= MAX_ERRORS)
                            $display("  cycle %0d group %0d event %0d tick %0d: lanes %h, expected %h",
                                     cycle, group, pin_event, pin_tick, pin_word[20*group +: 20],
                                     pin_expected[20*group +: 20]);
                    end
                    if (clock_bits[group] !== 4'b1010) begin
                        clock_errors = clock_errors + 1;
                        fail("clock");
                        if (errors <= MAX_ERRORS)
                            $display("  cycle %0d: tx_clk[%0d] bits %b, expected 1010",
                                     cycle, group, clock_bits[group]);
                    end
                end
                if (frozen_check[group]) begin
                    frozen_checks = frozen_checks + 1;
                    if (group_moved[group]) begin
                        frozen_errors = frozen_errors + 1;
                        fail("frozen");
                        if (errors <= MAX_ERRORS)
                            $display("  cycle %0d: group %0d pins moved while tx_eclk[%0d] was stopped",
                                     cycle, group, group);
                    end
                end
            end
        end
    endtask

    // SCHEDULE PLAYER
    // Inputs change half a bit time after the clock edge, as register outputs with a
    // clock-to-output delay would. Changing them in the edge's own time step lets Verilator
    // show the new values to that edge. The group clocks are gated only where tx_eclk would rise with clk, so a stop
    // leaves no short pulse.
    initial begin
        if (!$value$plusargs("schedule=%s", path)) begin
            $display("ERROR no +schedule=FILE given");
            $display("TEST FAILED");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR cannot open %0s", path);
            $display("TEST FAILED");
            $finish;
        end
        status = $fscanf(file, "%h\n", cycles);
        if (status != 1 || cycles < 200) begin
            $display("ERROR schedule %0s has no cycle count", path);
            $display("TEST FAILED");
            $finish;
        end

        last_data = 10'd0;
        last_clock = 2'd0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            read_line;
            group_moved = 2'd0;

            clock_on = line_clock_on;
            clk = 1'b1;
            eclk = 1'b1;

            #(HALF_BIT);
            rst                = line_rst;
            event_tick         = line_tick;
            frame_valid        = line_valid;
            event_bcn          = line_bcn;
            event_sequence     = line_sequence;
            busy_level         = line_busy;
            row_good           = line_row_good;
            seed_overflow      = line_overflow;
            jets_ready         = line_jets_ready;
            jet_valid          = line_jet_valid;
            jet_sum            = line_jet_sum;
            jet_saturated      = line_jet_saturated;
            jet_eta            = line_jet_eta;
            jet_phi            = line_jet_phi;
            uncovered_count    = line_count;
            uncovered_sum_load = line_sum_load;
            uncovered_sum_next = line_sum;
            sample(0);
            #(HALF_BIT) eclk = 1'b0;
            #(HALF_BIT) sample(1);
            check_lane_word;
            check_entry;
            #(HALF_BIT) eclk = 1'b1;
            clk = 1'b0;
            #(HALF_BIT) sample(2);
            #(HALF_BIT) eclk = 1'b0;
            #(HALF_BIT) sample(3);
            check_pins;
            #(HALF_BIT);
        end
        $fclose(file);

        if (record_ticks == 0 || pin_checks == 0 || entry_checks == 0 || density_checks == 0)
            fail("no record ticks, event entries or densities were checked");
        $display("checks: %0d lane words (%0d record ticks), %0d group pin words, %0d stopped-group cycles, %0d event entries, %0d densities",
                 lane_checks, record_ticks, pin_checks, frozen_checks, entry_checks, density_checks);
        $display("errors: lane_word %0d, tick_valid %0d, pins %0d, clock %0d, frozen %0d, entry %0d, density %0d",
                 lane_errors, valid_errors, pin_errors, clock_errors, frozen_errors, entry_errors,
                 density_errors);
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED errors=%0d", errors);
        $finish;
    end

endmodule
