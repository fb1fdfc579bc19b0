// Seed finder testbench: streams events at the cadence given per event and checks the seeds.
`timescale 1ns / 1ps

module tb_seed_finder;

    localparam MAX_EVENTS  = 512;
    localparam FRAME       = 72;
    localparam START       = 3 * FRAME;   // cycle of T0 of event 0
    localparam RISE_TICK   = 5;           // frame_valid rises mid-frame, as after the aligning BCR
    localparam RESET_END   = 10;
    localparam SEEDS_CYCLE = 83;
    localparam VERDICT     = 81;
    localparam SPAN        = 128;         // event cycles that can hold a column

    reg          clk;
    reg          rst;
    reg  [6:0]   event_tick;
    reg          frame_valid;
    reg  [159:0] column_et;
    reg          column_valid;
    reg  [4:0]   column_phi;
    reg  [19:0]  row_late_fail;
    reg  [11:0]  seed_threshold;

    wire [11:0]  seed_valid;
    wire [59:0]  seed_eta;
    wire [59:0]  seed_phi;
    wire         seed_overflow;
    wire         seeds_ready;

    seed_finder dut (
        .clk            (clk),
        .rst            (rst),
        .event_tick     (event_tick),
        .frame_valid    (frame_valid),
        .column_et      (column_et),
        .column_valid   (column_valid),
        .column_phi     (column_phi),
        .row_late_fail  (row_late_fail),
        .seed_threshold (seed_threshold),
        .seed_valid     (seed_valid),
        .seed_eta       (seed_eta),
        .seed_phi       (seed_phi),
        .seed_overflow  (seed_overflow),
        .seeds_ready    (seeds_ready)
    );

    always #4 clk = ~clk;

    // VECTORS
    reg [159:0] columns       [0:MAX_EVENTS*32-1];
    integer     column_at     [0:MAX_EVENTS*SPAN-1];   // phi + 1 of the column in that cycle, or 0
    integer     first_column  [0:MAX_EVENTS-1];
    reg [11:0]  threshold     [0:MAX_EVENTS-1];
    reg [19:0]  late          [0:MAX_EVENTS-1];
    reg [11:0]  want_valid    [0:MAX_EVENTS-1];
    reg [59:0]  want_eta      [0:MAX_EVENTS-1];
    reg [59:0]  want_phi      [0:MAX_EVENTS-1];
    reg         want_overflow [0:MAX_EVENTS-1];

    integer events;
    integer file;
    integer status;
    integer index;
    integer phi;
    integer count;
    integer seed;
    integer at;
    reg          overflow;
    reg [4:0]    eta_value;
    reg [4:0]    phi_value;
    reg [159:0]  word;
    reg [19:0]   late_word;
    reg [1023:0] path;

    // The reading loop runs on after $finish under Verilator, so only the first problem is reported.
    reg gave_up = 1'b0;

    task give_up;
        input [8*64-1:0] text;
        begin
            if (!gave_up)
                $display("RESULT FAIL %0s, event %0d", text, index);
            gave_up = 1'b1;
            $finish;
        end
    endtask

    initial begin
        clk            = 1'b0;
        rst            = 1'b1;
        event_tick     = 7'd0;
        frame_valid    = 1'b0;
        column_et      = 160'd0;
        column_valid   = 1'b0;
        column_phi     = 5'd0;
        row_late_fail  = 20'd0;
        seed_threshold = 12'd0;
        index          = 0;
        if (!$value$plusargs("vectors=%s", path))
            give_up("no +vectors=FILE given");
        file = $fopen(path, "r");
        if (file == 0)
            give_up("cannot open the vector file");
        status = $fscanf(file, "%d", events);
        if (status != 1 || events < 1 || events > MAX_EVENTS)
            give_up("bad event count");
        for (at = 0; at < MAX_EVENTS * SPAN; at = at + 1)
            column_at[at] = 0;

        for (index = 0; index < events; index = index + 1) begin
            status = $fscanf(file, "%d %h %d %d", count, late_word, seed, overflow);
            if (status != 4 || seed > 12)
                give_up("bad event header");
            threshold[index]     = count[11:0];
            late[index]          = late_word;
            want_overflow[index] = overflow;

            // column cycles, each after the one before and before the verdict
            first_column[index] = 0;
            for (phi = 0; phi < 32; phi = phi + 1) begin
                status = $fscanf(file, "%d", at);
                if (status != 1 || at < 1 || at >= VERDICT || (phi > 0 && at <= first_column[index]))
                    give_up("bad column cycle");
                column_at[SPAN*index + at] = phi + 1;
                if (phi == 0)
                    first_column[index] = at;
            end
            for (phi = 0; phi < 32; phi = phi + 1) begin
                status = $fscanf(file, "%h", word);
                if (status != 1)
                    give_up("bad column");
                columns[32*index+phi] = word;
            end

            want_valid[index] = 12'd0;
            want_eta[index]   = 60'd0;
            want_phi[index]   = 60'd0;
            for (count = 0; count < seed; count = count + 1) begin
                status = $fscanf(file, "%d %d", eta_value, phi_value);
                if (status != 2)
                    give_up("bad seed");
                want_valid[index][count]      = 1'b1;
                want_eta[index][5*count +: 5] = eta_value;
                want_phi[index][5*count +: 5] = phi_value;
            end
        end
        $fclose(file);
    end

    // RESETS
    // reset_mid puts a reset in cycles 40 to 42 of that event and reset_tail one in cycles 78
    // to 80, between column 31 and the verdict. Both lose the event. reset_edge ends a reset in
    // the cycle before the event's column 0, so that column is the first input after it and
    // the event must come out whole.
    integer reset_mid;
    integer reset_tail;
    integer reset_edge;

    initial begin
        if (!$value$plusargs("reset_mid=%d", reset_mid))
            reset_mid = -1;
        if (!$value$plusargs("reset_tail=%d", reset_tail))
            reset_tail = -1;
        if (!$value$plusargs("reset_edge=%d", reset_edge))
            reset_edge = -1;
    end

    function in_reset;
        input integer cycle_at;
        integer offset;
        begin
            offset = cycle_at - START;
            in_reset = cycle_at < RESET_END ||
                       (reset_mid >= 0 && offset >= FRAME*reset_mid + 40 && offset <= FRAME*reset_mid + 42) ||
                       (reset_tail >= 0 && offset >= FRAME*reset_tail + 78 && offset <= FRAME*reset_tail + 80) ||
                       (reset_edge >= 0 && offset >= FRAME*reset_edge + first_column[reset_edge] - 3 &&
                        offset < FRAME*reset_edge + first_column[reset_edge]);
        end
    endfunction

    // An event is lost when a reset falls between its column 0 and its seeds.
    function lost;
        input integer number;
        integer cycle_at;
        begin
            lost = 1'b0;
            for (cycle_at = START + FRAME*number + first_column[number];
                 cycle_at <= START + FRAME*number + SEEDS_CYCLE; cycle_at = cycle_at + 1)
                if (in_reset(cycle_at))
                    lost = 1'b1;
        end
    endfunction

    // A reset clears the seed outputs until the seeds of the next event that it did not hit.
    function reset_since;
        input integer first;
        input integer last;
        integer cycle_at;
        begin
            reset_since = 1'b0;
            for (cycle_at = first; cycle_at <= last; cycle_at = cycle_at + 1)
                if (in_reset(cycle_at))
                    reset_since = 1'b1;
        end
    endfunction

    // CHECKS
    // Inputs change on the falling edge, so a value set in cycle c is sampled at the end of
    // cycle c, and the outputs seen at the falling edge are those held in cycle c. Event i
    // owns the outputs from its cycle 83 to the cycle before the next event's cycle 83, and
    // seeds_ready is high in cycle 83 only.
    integer cycle;
    integer phase;
    integer owner;
    integer slot;
    integer checked;
    integer lost_events;
    integer failures;
    integer output_failures;
    reg     bad;
    reg     judged;

    initial begin
        cycle           = 0;
        checked         = 0;
        lost_events     = 0;
        failures        = 0;
        output_failures = 0;
    end

    task report_mismatch;
        begin
            $display("MISMATCH cycle %0d event %0d: ready %b valid %h overflow %b, expected ready %b valid %h overflow %b",
                     cycle, owner, seeds_ready, seed_valid, seed_overflow,
                     cycle == START + FRAME*owner + SEEDS_CYCLE, want_valid[owner], want_overflow[owner]);
            for (slot = 0; slot < 12; slot = slot + 1)
                if (seed_valid[slot] || want_valid[owner][slot])
                    $display("  seed %0d: (%0d, %0d) expected (%0d, %0d)", slot,
                             seed_eta[5*slot +: 5], seed_phi[5*slot +: 5],
                             want_eta[owner][5*slot +: 5], want_phi[owner][5*slot +: 5]);
        end
    endtask

    always @(negedge clk) begin
        cycle = cycle + 1;

        if (cycle >= START) begin
            owner = (cycle - START - SEEDS_CYCLE) / FRAME;
            if (cycle - START < SEEDS_CYCLE)
                owner = -1;

            // no strobe out of a reset
            if (in_reset(cycle - 1) && seeds_ready !== 1'b0) begin
                output_failures = output_failures + 1;
                $display("MISMATCH cycle %0d: seeds_ready %b in the first cycle after a reset edge",
                         cycle, seeds_ready);
            end

            judged = owner < 0 ? !reset_since(RESET_END, cycle - 1) :
                     owner < events && !lost(owner) &&
                     !reset_since(START + FRAME*owner + SEEDS_CYCLE, cycle - 1);
            if (owner >= 0 && owner < events && cycle == START + FRAME*owner + SEEDS_CYCLE) begin
                if (lost(owner))
                    lost_events = lost_events + 1;
                else
                    checked = checked + 1;
            end

            if ((owner < 0 || (owner < events && !judged)) &&
                (|{seed_valid, seed_eta, seed_phi, seed_overflow, seeds_ready}) !== 1'b0) begin
                output_failures = output_failures + 1;
                if (output_failures <= 20)
                    $display("MISMATCH cycle %0d: outputs not zero after a reset, valid %h overflow %b ready %b",
                             cycle, seed_valid, seed_overflow, seeds_ready);
            end

            if (owner >= 0 && judged) begin
                bad = (^{seed_valid, seed_eta, seed_phi, seed_overflow, seeds_ready} === 1'bx) ||
                      seeds_ready !== (cycle == START + FRAME*owner + SEEDS_CYCLE) ||
                      seed_valid !== want_valid[owner] || seed_overflow !== want_overflow[owner];
                for (slot = 0; slot < 12; slot = slot + 1)
                    if (want_valid[owner][slot] &&
                        (seed_eta[5*slot +: 5] !== want_eta[owner][5*slot +: 5] ||
                         seed_phi[5*slot +: 5] !== want_phi[owner][5*slot +: 5]))
                        bad = 1'b1;
                if (bad) begin
                    failures = failures + 1;
                    if (failures <= 20 || cycle == START + FRAME*owner + SEEDS_CYCLE)
                        report_mismatch;
                end
            end

            if (owner == events) begin
                if (failures == 0 && output_failures == 0 && checked + lost_events == events)
                    $display("RESULT PASS events %0d lost %0d cycles %0d", checked, lost_events, cycle);
                else
                    $display("RESULT FAIL events %0d lost %0d of %0d, failing cycles %0d, reset or strobe errors %0d",
                             checked, lost_events, events, failures, output_failures);
                $finish;
            end
        end

        // STIMULUS
        rst <= in_reset(cycle);
        if (in_reset(cycle) && !in_reset(cycle - 1) && cycle > RESET_END)
            $display("RESET cycle %0d, event %0d cycle %0d", cycle, (cycle - START) / FRAME,
                     (cycle - START) % FRAME);
        phase = (cycle - START + 100 * FRAME) % FRAME;
        event_tick <= phase[6:0];
        if (cycle == START + RISE_TICK)
            frame_valid <= 1'b1;

        word         = {$random, $random, $random, $random, $random};
        column_valid <= 1'b0;
        column_et    <= word;
        column_phi   <= word[36:32];
        if (cycle < START + VERDICT)
            row_late_fail <= word[59:40];
        if (cycle < START)
            seed_threshold <= word[71:60];

        if (cycle >= START) begin
            index = (cycle - START) / FRAME;
            at = (cycle - START) % FRAME;
            if (index < events && column_at[SPAN*index + at] != 0)
                phi = column_at[SPAN*index + at] - 1;
            else if (index >= 1 && index <= events && column_at[SPAN*(index-1) + at + FRAME] != 0) begin
                index = index - 1;
                phi = column_at[SPAN*index + at + FRAME] - 1;
            end else
                phi = -1;
            if (phi >= 0) begin
                column_valid <= 1'b1;
                column_phi   <= phi[4:0];
                column_et    <= columns[32*index+phi];
            end

            // settings apply from event_tick 0, the verdict of the event before is due in 81
            index = (cycle - START) / FRAME;
            if (at == 0 && index < events)
                seed_threshold <= threshold[index];
            if (at == VERDICT - FRAME && index >= 1 && index <= events)
                row_late_fail <= late[index-1];
        end
    end

endmodule
