`timescale 1ns / 1fs

module tb_readout;

    localparam MAX_EVENTS   = 512;
    localparam MAX_MESSAGES = 20480;
    localparam MAX_CHANGES  = 64;
    localparam MAX_WINDOWS  = 8;
    localparam MAX_EPOCHS   = 4;
    localparam real PROC_HALF = 25.0 / 6.0;
    localparam real ETH_HALF  = 4.0;
    localparam real ETH_START = 1.3;          // eth phase against proc at time 0
    localparam real ETH_WANDER = 2.0e-4;      // relative period swing of the eth oscillator
    localparam real WANDER_NS  = 20000.0;     // period of that swing

    // SETTING NUMBERS
    localparam SET_ACCEPT_LATENCY = 0, SET_TTYPE_TIMEOUT = 1, SET_TTYPE_DEFAULT = 2,
               SET_BUSY_EVENTS = 3, SET_BUSY_WORDS_ON = 4, SET_BUSY_WORDS_OFF = 5,
               SET_JET_CAP = 6, SET_READOUT_MODE = 7, SET_SOURCE_ID = 8, SET_RUN_NUMBER = 9;

    // STIMULUS
    reg [287:0] frame_memory [0:MAX_EVENTS*20-1];
    reg [39:0]  tick_memory  [0:MAX_EVENTS*10-1];
    reg [19:0]  good_memory  [0:MAX_EVENTS-1];
    reg [9:0]   count_memory [0:MAX_EVENTS-1];
    reg         seed_memory  [0:MAX_EVENTS-1];
    reg         present      [0:MAX_EVENTS-1];

    reg [7:0]   message_kind     [0:MAX_MESSAGES-1];
    integer     message_crossing [0:MAX_MESSAGES-1];
    reg [11:0]  message_data     [0:MAX_MESSAGES-1];
    integer     message_total;

    reg [3:0]   change_epoch   [0:MAX_CHANGES*10-1];
    reg [15:0]  change_count   [0:MAX_CHANGES*10-1];
    reg [3:0]   change_setting [0:MAX_CHANGES*10-1];
    reg [31:0]  change_value   [0:MAX_CHANGES*10-1];
    integer     change_total;

    real        hold_from [0:MAX_WINDOWS-1];
    real        hold_to   [0:MAX_WINDOWS-1];
    integer     hold_total;

    reg [7:0]   reset_domain [0:MAX_WINDOWS-1];  // "p" proc, "e" eth, "b" bunch
    real        reset_from   [0:MAX_WINDOWS-1];
    real        reset_to     [0:MAX_WINDOWS-1];
    integer     reset_total;

    integer     epoch_base  [0:MAX_EPOCHS-1];
    integer     epoch_align [0:MAX_EPOCHS-1];
    integer     epoch_total;

    real        end_time;
    integer     dump;
    integer     errors;

    // SETTINGS
    reg [8:0]   accept_latency;
    reg [15:0]  ttype_timeout;
    reg [7:0]   ttype_default;
    reg [4:0]   busy_events;
    reg [11:0]  busy_words_on;
    reg [11:0]  busy_words_off;
    reg [3:0]   jet_cap;
    reg [1:0]   readout_mode;
    reg [31:0]  source_id;
    reg [31:0]  run_number;
    reg [5:0]   geo_addr;
    reg         counter_clear;

    task apply_setting;
        input [3:0]  setting;
        input [31:0] value;
        case (setting)
            SET_ACCEPT_LATENCY: accept_latency = value[8:0];
            SET_TTYPE_TIMEOUT:  ttype_timeout  = value[15:0];
            SET_TTYPE_DEFAULT:  ttype_default  = value[7:0];
            SET_BUSY_EVENTS:    busy_events    = value[4:0];
            SET_BUSY_WORDS_ON:  busy_words_on  = value[11:0];
            SET_BUSY_WORDS_OFF: busy_words_off = value[11:0];
            SET_JET_CAP:        jet_cap        = value[3:0];
            SET_READOUT_MODE:   readout_mode   = value[1:0];
            SET_SOURCE_ID:      source_id      = value;
            SET_RUN_NUMBER:     run_number     = value;
            default: ;
        endcase
    endtask

    function [3:0] setting_number;
        input [8*16-1:0] name;
        begin
            setting_number = 4'd15;
            if (name == "accept_latency") setting_number = SET_ACCEPT_LATENCY;
            if (name == "ttype_timeout")  setting_number = SET_TTYPE_TIMEOUT;
            if (name == "ttype_default")  setting_number = SET_TTYPE_DEFAULT;
            if (name == "busy_events")    setting_number = SET_BUSY_EVENTS;
            if (name == "busy_words_on")  setting_number = SET_BUSY_WORDS_ON;
            if (name == "busy_words_off") setting_number = SET_BUSY_WORDS_OFF;
            if (name == "jet_cap")        setting_number = SET_JET_CAP;
            if (name == "readout_mode")   setting_number = SET_READOUT_MODE;
            if (name == "source_id")      setting_number = SET_SOURCE_ID;
            if (name == "run_number")     setting_number = SET_RUN_NUMBER;
        end
    endfunction

    // READ THE STIMULUS
    reg [8*256-1:0] stimulus_name, dump_name;
    reg [8*16-1:0]  tag, name;
    reg [8*512-1:0] comment;
    reg [287:0]     wide;
    integer         file, status, first, second, third, fourth, index;

    initial begin
        errors = 0;
        message_total = 0;
        change_total = 0;
        hold_total = 0;
        reset_total = 0;
        epoch_total = 0;
        end_time = 0.0;
        counter_clear = 1'b0;
        geo_addr = 6'd0;
        for (index = 0; index < MAX_EVENTS; index = index + 1)
            present[index] = 1'b0;
        for (index = 0; index < 16; index = index + 1)
            apply_setting(index, 32'd0);

        if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("dump=%s", dump_name)) begin
            $display("ERROR bench needs +stimulus= and +dump=");
            $finish;
        end
        file = $fopen(stimulus_name, "r");
        dump = $fopen(dump_name, "w");
        if (file == 0 || dump == 0) begin
            $display("ERROR cannot open %0s or %0s", stimulus_name, dump_name);
            $finish;
        end

        status = $fscanf(file, "%s", tag);
        while (status == 1) begin
            case (tag)
                "#": status = $fgets(comment, file);
                "P": begin
                    status = $fscanf(file, "%s %h", name, first);
                    apply_setting(setting_number(name), first);
                end
                "G": status = $fscanf(file, "%h", geo_addr);
                "O": begin
                    status = $fscanf(file, "%h %h", first, second);
                    epoch_base[first] = second;
                    epoch_total = first + 1;
                end
                "V": begin
                    status = $fscanf(file, "%h %h %h %h", first, second, third, fourth);
                    good_memory[first] = second;
                    count_memory[first] = third;
                    seed_memory[first] = fourth;
                    present[first] = 1'b1;
                end
                "F": begin
                    status = $fscanf(file, "%h %h %h", first, second, wide);
                    frame_memory[20 * first + second] = wide;
                end
                "T": begin
                    status = $fscanf(file, "%h %h %h", first, second, wide);
                    tick_memory[10 * first + second] = wide[39:0];
                end
                "S": begin
                    status = $fscanf(file, "%h %h %s %h", first, second, name, third);
                    change_epoch[change_total] = first;
                    change_count[change_total] = second;
                    change_setting[change_total] = setting_number(name);
                    change_value[change_total] = third;
                    change_total = change_total + 1;
                end
                "A", "B", "K", "Y": begin
                    status = $fscanf(file, "%h %h", first, second);
                    message_kind[message_total] = tag[7:0];
                    message_crossing[message_total] = first;
                    message_data[message_total] = second;
                    message_total = message_total + 1;
                end
                "H": begin
                    status = $fscanf(file, "%h %h", first, second);
                    hold_from[hold_total] = first;
                    hold_to[hold_total] = second;
                    hold_total = hold_total + 1;
                end
                "R": begin
                    status = $fscanf(file, "%s %h %h", name, first, second);
                    reset_domain[reset_total] = "?";
                    if (name == "proc")  reset_domain[reset_total] = "p";
                    if (name == "eth")   reset_domain[reset_total] = "e";
                    if (name == "bunch") reset_domain[reset_total] = "b";
                    reset_from[reset_total] = first;
                    reset_to[reset_total] = second;
                    reset_total = reset_total + 1;
                end
                "X": begin
                    status = $fscanf(file, "%h", first);
                    end_time = first;
                end
                default: begin
                    $display("ERROR unknown stimulus line %0s", tag);
                    $finish;
                end
            endcase
            status = $fscanf(file, "%s", tag);
        end
        $fclose(file);
        if (end_time == 0.0 || epoch_total == 0) begin
            $display("ERROR stimulus without end time or epoch");
            $finish;
        end
        for (index = 0; index < epoch_total; index = index + 1)
            epoch_align[index] = -1;
    end

    // Epoch alignment crossings follow from the BCRs: the first BCR of each epoch.
    initial begin : alignments
        integer epoch, message;
        #0.001;
        epoch = 0;
        for (message = 0; message < message_total; message = message + 1)
            if (message_kind[message] == "B" && epoch < epoch_total &&
                (epoch == 0 || 25.0 * message_crossing[message] > reset_proc_release(epoch))) begin
                epoch_align[epoch] = message_crossing[message] + 1;
                epoch = epoch + 1;
            end
    end

    function real reset_proc_release;
        input integer epoch;
        integer window, seen;
        begin
            reset_proc_release = 1.0e30;
            seen = 0;
            for (window = 0; window < reset_total; window = window + 1)
                if (reset_domain[window] == "p") begin
                    seen = seen + 1;
                    if (seen == epoch)
                        reset_proc_release = reset_to[window];
                end
        end
    endfunction

    // CLOCKS
    // Proc and bunch come from one loop, so their common edges fall in one time step.
    reg clk_proc = 1'b0, clk_bunch = 1'b0, clk_eth = 1'b0;

    initial begin : main_clocks
        integer half;
        real    target;
        half = 0;
        forever begin
            half = half + 1;
            target = half * PROC_HALF;
            #(target - $realtime);
            clk_proc = !clk_proc;
            if (half % 3 == 0)
                clk_bunch = !clk_bunch;
        end
    end

    // The eth period swings by 200 ppm, so the phase against proc drifts at a varying rate.
    initial begin : eth_clock
        real target;
        target = ETH_START;
        #(ETH_START);
        forever begin
            target = target + ETH_HALF * (1.0 + ETH_WANDER * $sin(6.2831853 * target / WANDER_NS));
            #(target - $realtime);
            clk_eth = !clk_eth;
        end
    end

    // RESETS
    // Each reset is asserted at once and released after a rising edge of its own clock.
    reg rst_proc = 1'b1, rst_eth = 1'b1, rst_bunch = 1'b1;

    function in_reset;
        input [7:0] domain;
        input real  now;
        integer window;
        begin
            in_reset = 1'b0;
            for (window = 0; window < reset_total; window = window + 1)
                if (reset_domain[window] == domain && now >= reset_from[window] && now < reset_to[window])
                    in_reset = 1'b1;
        end
    endfunction

    initial begin
        #50;
        @(posedge clk_proc) #0.1 rst_proc = 1'b0;
    end
    initial begin
        #50;
        @(posedge clk_eth) #0.1 rst_eth = 1'b0;
    end
    initial begin
        #50;
        @(posedge clk_bunch) #0.1 rst_bunch = 1'b0;
    end

    always @(posedge clk_proc)
        if ($realtime > 60.0)
            rst_proc <= in_reset("p", $realtime);
    always @(posedge clk_eth)
        if ($realtime > 60.0)
            rst_eth <= in_reset("e", $realtime);
    always @(posedge clk_bunch)
        if ($realtime > 60.0)
            rst_bunch <= in_reset("b", $realtime);

    // TIMING LINE
    // Registers as timing_rx drives them: accepts and messages three crossings after the
    // pins, the bunch count of a crossing two crossings after it.
    reg         crossing_toggle = 1'b0;
    reg  [11:0] bunch_count = 12'd0;
    reg         bunch_reset = 1'b0;
    reg         accept = 1'b0;
    reg  [11:0] accept_bunch = 12'd0;
    reg         event_counter_reset = 1'b0;
    reg         trigger_type_valid = 1'b0;
    reg  [7:0]  trigger_type = 8'd0;
    reg  [11:0] bcr_value = 12'd0;
    integer     crossing = 0;                  // pin crossing started by this bunch edge
    integer     next_message = 0;

    always @(posedge clk_bunch) begin : timing_line
        reg bcr_now, accept_now, ecr_now, type_now;
        reg [7:0] type_now_data;
        bcr_now = 1'b0;
        accept_now = 1'b0;
        ecr_now = 1'b0;
        type_now = 1'b0;
        type_now_data = 8'd0;
        crossing = crossing + 1;
        while (next_message < message_total && message_crossing[next_message] <= crossing - 3) begin
            if (message_crossing[next_message] == crossing - 3)
                case (message_kind[next_message])
                    "A": accept_now = 1'b1;
                    "B": begin
                        bcr_now = 1'b1;
                        bcr_value = message_data[next_message];
                    end
                    "K": ecr_now = 1'b1;
                    "Y": begin
                        type_now = 1'b1;
                        type_now_data = message_data[next_message];
                    end
                    default: ;
                endcase
            next_message = next_message + 1;
        end
        if (rst_bunch) begin
            crossing_toggle     <= 1'b0;
            bunch_count         <= 12'd0;
            bunch_reset         <= 1'b0;
            accept              <= 1'b0;
            accept_bunch        <= 12'd0;
            event_counter_reset <= 1'b0;
            trigger_type_valid  <= 1'b0;
            trigger_type        <= 8'd0;
        end else begin
            crossing_toggle     <= !crossing_toggle;
            bunch_count         <= bcr_now ? bcr_value : (bunch_count == 12'd3563 ? 12'd0 : bunch_count + 12'd1);
            bunch_reset         <= bcr_now;
            accept              <= accept_now;
            accept_bunch        <= bunch_count;
            event_counter_reset <= ecr_now;
            trigger_type_valid  <= type_now;
            if (type_now)
                trigger_type <= type_now_data;
        end
    end

    // EVENT SCHEDULER
    wire [6:0]  event_tick;
    wire        frame_valid;
    wire [11:0] event_bcn;
    wire [1:0]  event_sequence;
    wire        accept_strobe, ecr_strobe, trigger_type_strobe;
    wire [11:0] accept_bcn;
    wire [7:0]  trigger_type_data;

    event_scheduler scheduler (
        .clk(clk_proc),
        .rst(rst_proc),
        .frame_phase(5'd0),
        .crossing_toggle(crossing_toggle),
        .bunch_count(bunch_count),
        .bunch_reset(bunch_reset),
        .accept(accept),
        .accept_bunch(accept_bunch),
        .event_counter_reset(event_counter_reset),
        .trigger_type_valid(trigger_type_valid),
        .trigger_type(trigger_type),
        .event_tick(event_tick),
        .frame_valid(frame_valid),
        .event_bcn(event_bcn),
        .event_sequence(event_sequence),
        .accept_strobe(accept_strobe),
        .accept_bcn(accept_bcn),
        .ecr_strobe(ecr_strobe),
        .trigger_type_strobe(trigger_type_strobe),
        .trigger_type_data(trigger_type_data)
    );

    // LINK WORDS, ROW STATES AND RECORD
    // Crossing x starts with bench cycle 3x, so event j of an epoch that aligned in crossing
    // a has its cycle c in bench cycle 3a + 72j + c. The scheduler outputs read at an edge
    // are those of the cycle before.
    integer     cycle = 1;
    reg  [79:0] link_word = 80'd0;
    reg         link_word_valid = 1'b0;
    reg  [19:0] row_good = 20'd0;
    reg  [39:0] record_tick = 40'd0;
    reg         record_tick_valid = 1'b0;
    reg  [19:0] event_row_good = 20'd0;
    reg  [9:0]  event_uncovered_count = 10'd0;
    reg         event_seed_overflow = 1'b0;
    integer     current_epoch = -1;
    reg         apply_now = 1'b0;
    integer     apply_count;

    function integer event_number;
        input integer epoch;
        input integer count;
        integer number;
        begin
            number = epoch_base[epoch] + count;
            if (count < 1 || number >= MAX_EVENTS || !present[number])
                number = -1;
            event_number = number;
        end
    endfunction

    always @(posedge clk_proc) begin : proc_stimulus
        integer relative, count, position, number, link, bcn;
        reg [287:0] frame;
        cycle = cycle + 1;

        while (current_epoch + 1 < epoch_total && epoch_align[current_epoch + 1] >= 0 &&
               cycle >= 3 * epoch_align[current_epoch + 1])
            current_epoch = current_epoch + 1;
        relative = current_epoch >= 0 ? cycle - 3 * epoch_align[current_epoch] : -1;

        if (frame_valid && relative >= 1 && event_tick != (relative - 1) % 72) begin
            $fdisplay(dump, "E schedule cycle %0d event_tick %0d, expected %0d", cycle, event_tick,
                      (relative - 1) % 72);
            errors = errors + 1;
        end

        apply_now <= relative >= 0 && relative % 72 == 0;
        apply_count <= relative / 72;

        // link words of cycles 9 to 80
        link_word_valid <= frame_valid && relative >= 9;
        link_word <= 80'd0;
        if (frame_valid && relative >= 9) begin
            count = (relative - 9) / 72;
            position = (relative - 9) % 72;
            number = event_number(current_epoch, count);
            if (number >= 0)
                for (link = 0; link < 20; link = link + 1) begin
                    frame = frame_memory[20 * number + link];
                    link_word[4 * link +: 4] <= frame[287 - 4 * position -: 4];
                end
        end

        // row states in cycle 81, record ticks in cycles 108 to 117, entry from cycle 108
        if (frame_valid && relative >= 81 && (relative - 81) % 72 == 0) begin
            number = event_number(current_epoch, (relative - 81) / 72);
            row_good <= number >= 0 ? good_memory[number] : 20'hFFFFF;
        end
        record_tick_valid <= 1'b0;
        if (frame_valid && relative >= 108 + 72) begin
            count = (relative - 108) / 72;
            position = (relative - 108) % 72;
            number = event_number(current_epoch, count);
            if (position < 10) begin
                record_tick_valid <= 1'b1;
                bcn = (24 * count) % 3564;
                record_tick <= number >= 0 ? tick_memory[10 * number + position] :
                               (position == 0 ? {8'hF0, bcn[11:0], 18'd0, count[1:0]} : 40'd0);
            end
            if (position == 0) begin
                event_row_good        <= number >= 0 ? good_memory[number] : 20'hFFFFF;
                event_uncovered_count <= number >= 0 ? count_memory[number] : 10'd640;
                event_seed_overflow   <= number >= 0 ? seed_memory[number] : 1'b0;
            end
        end
    end

    // Settings change half a cycle into event_tick 0, so the design takes them at the edge
    // that ends it, like the registers of the settings crossing.
    always @(negedge clk_proc) begin : settings
        integer change;
        if (apply_now)
            for (change = 0; change < change_total; change = change + 1)
                if (change_epoch[change] == current_epoch && change_count[change] == apply_count)
                    apply_setting(change_setting[change], change_value[change]);
    end

    // DEVICE UNDER TEST
    wire [11:0] frag_level;
    reg         frag_read = 1'b0;
    wire [31:0] frag_data;
    reg         frag_sending = 1'b0;
    wire        busy;
    wire [16:0] sticky_set;

`include "readout_dut.vh"

    // BUSY, COMMITS AND STICKY PULSES
    reg     busy_last = 1'bx;
    reg [31:0] fragments_last = 32'd0;
    reg        ecr_acted = 1'b0;
    reg        fifo_reset_last = 1'bx;
    integer sticky_pulses [0:16];

    initial
        for (index = 0; index < 17; index = index + 1)
            sticky_pulses[index] = 0;

    always @(posedge clk_proc) begin : busy_watch
        integer bit_number;
        if (busy !== busy_last) begin
            $fdisplay(dump, "U %0h %0h", cycle, busy === 1'b1);
            if (busy !== 1'b0 && busy !== 1'b1 && cycle > 20) begin
                $fdisplay(dump, "E busy unknown in cycle %0d", cycle);
                errors = errors + 1;
            end
        end
        busy_last <= busy;
        if (fragment_fifo_reset !== fifo_reset_last)
            $fdisplay(dump, "F %0h %0h", cycle, fragment_fifo_reset === 1'b1);
        fifo_reset_last <= fragment_fifo_reset;
        // a proc reset takes the count back to 0, which the check needs to see
        if (fragment_count !== fragments_last) begin
            if (^fragment_count !== 1'bx)
                $fdisplay(dump, "M %0h %0h", cycle, fragment_count);
            else if (!rst_proc) begin
                $fdisplay(dump, "E fragment_count unknown in cycle %0d", cycle);
                errors = errors + 1;
            end
        end
        fragments_last <= fragment_count;
        // one cycle late, like the count of a commit in the same cycle
        if (ecr_acted)
            $fdisplay(dump, "K %0h", cycle);
        ecr_acted <= `ECR_ACTS === 1'b1;
        for (bit_number = 0; bit_number < 17; bit_number = bit_number + 1)
            if (sticky_set[bit_number] === 1'b1)
                sticky_pulses[bit_number] = sticky_pulses[bit_number] + 1;
    end

    // LOAD REGISTER
    // Chained group reads rely on the hold taking each group in the cycle in which the
    // next one starts to land.
    always @(posedge clk_proc)
        if (`LOAD_OVERWRITE === 1'b1) begin
            $fdisplay(dump, "E load register overwritten in cycle %0d", cycle);
            errors = errors + 1;
        end

    // READOUT SENDER
    // Takes the length word, waits until the whole fragment is published and then reads one
    // word per 4 eth cycles, the line rate, between the datagram's headers and its FCS and gap.
    localparam IDLE = 0, LENGTH = 1, WAIT = 2, HEAD = 3, DATA = 4, DRAIN = 5, TAIL = 6;
    localparam HEAD_CYCLES = 54, TAIL_CYCLES = 16;
    integer     state = IDLE;
    integer     timer, requested, received, length;
    reg  [11:0] level_seen;
    reg  [1:0]  read_pipe = 2'b00;
    reg  [31:0] words [0:511];
    real        start_time;

    function held;
        input real now;
        integer window;
        begin
            held = 1'b0;
            for (window = 0; window < hold_total; window = window + 1)
                if (now >= hold_from[window] && now < hold_to[window])
                    held = 1'b1;
        end
    endfunction

    always @(posedge clk_eth) begin : sender
        integer word;
        frag_read <= 1'b0;
        read_pipe <= {read_pipe[0], frag_read};
        if (rst_eth) begin
            if (state >= HEAD) begin
                $fdisplay(dump, "P %0h %0h", $rtoi(start_time), received);
            end
            state = IDLE;
            frag_sending <= 1'b0;
            read_pipe <= 2'b00;
        end else begin
            if (frag_read && frag_level == 12'd0) begin
                $fdisplay(dump, "E read with frag_level 0 at %0t", $realtime);
                errors = errors + 1;
            end
            if (^frag_level === 1'bx) begin
                $fdisplay(dump, "E frag_level unknown at %0t", $realtime);
                errors = errors + 1;
            end
            if (read_pipe[1] && ^frag_data === 1'bx) begin
                $fdisplay(dump, "E frag_data unknown at %0t", $realtime);
                errors = errors + 1;
            end
            if (read_pipe[1]) begin
                if (state == LENGTH) begin
                    length = frag_data[15:0];
                    if (length < 17 || length > 350) begin
                        $fdisplay(dump, "E length word %h at %0t", frag_data, $realtime);
                        errors = errors + 1;
                        length = 17;
                    end
                    level_seen = frag_level;
                    state = WAIT;
                end else begin
                    words[received] = frag_data;
                    received = received + 1;
                end
            end
            case (state)
                IDLE:
                    if (frag_level != 12'd0 && !held($realtime)) begin
                        frag_read <= 1'b1;
                        state = LENGTH;
                    end
                WAIT: begin
                    if (frag_level + 12'd1 < level_seen) begin
                        // only a reset of the read side takes words away
                        $fdisplay(dump, "L %0h %0h", $rtoi($realtime), length);
                        state = IDLE;
                    end else if (frag_level > level_seen) begin
                        level_seen = frag_level;
                    end
                    if (state == WAIT && frag_level >= length) begin
                        frag_sending <= 1'b1;
                        start_time = $realtime;
                        timer = HEAD_CYCLES;
                        requested = 0;
                        received = 0;
                        state = HEAD;
                    end
                end
                HEAD: begin
                    timer = timer - 1;
                    if (timer == 0)
                        state = DATA;
                end
                DATA: begin
                    if (timer % 4 == 0) begin
                        frag_read <= 1'b1;
                        requested = requested + 1;
                        if (requested == length)
                            state = DRAIN;
                    end
                    timer = timer + 1;
                end
                DRAIN:
                    if (received == length) begin
                        timer = TAIL_CYCLES;
                        state = TAIL;
                    end
                TAIL: begin
                    timer = timer - 1;
                    if (timer == 0) begin
                        frag_sending <= 1'b0;
                        $fwrite(dump, "D %0h %0h %0h", $rtoi(start_time), $rtoi($realtime), length);
                        for (word = 0; word < length; word = word + 1)
                            $fwrite(dump, " %h", words[word]);
                        $fwrite(dump, "\n");
                        state = IDLE;
                    end
                end
                default: ;
            endcase
        end
    end

    // GRAY POINTER
    // Every eth sample of the published pointer differs from the one before in one bit at most.
// GRAY_META is the eth-side first flip-flop of the published pointer.
    reg [11:0] gray_last;
    reg        gray_armed = 1'b0;

    function one_bit_apart;
        input [11:0] first, second;
        reg   [11:0] difference;
        begin
            difference = first ^ second;
            one_bit_apart = (difference & (difference - 12'd1)) == 12'd0;
        end
    endfunction

    // The pointer returns to 0 in a reset of either side, which can come after the proc
    // reset has ended, so samples are judged only while the FIFO is out of reset.
    always @(posedge clk_eth) begin
        if (rst_eth || rst_proc || fragment_fifo_reset) begin
            gray_armed <= 1'b0;
        end else begin
            if (gray_armed && !one_bit_apart(`GRAY_META, gray_last)) begin
                $fdisplay(dump, "E gray pointer %h after %h at %0t", `GRAY_META, gray_last, $realtime);
                errors = errors + 1;
            end
            gray_armed <= 1'b1;
        end
        gray_last <= `GRAY_META;
    end

    // END OF RUN
    initial begin : finish
        integer bit_number;
        #1;
        wait (end_time > 0.0);
        #(end_time - $realtime);
        `COUNTER_DUMP
        for (bit_number = 0; bit_number < 17; bit_number = bit_number + 1)
            if (sticky_pulses[bit_number] != 0)
                $fdisplay(dump, "Z %0h %0h", bit_number, sticky_pulses[bit_number]);
        $fdisplay(dump, "END");
        $fclose(dump);
        $display("bench finished at %0t, %0d bench errors", $realtime, errors);
        $finish;
    end

endmodule
