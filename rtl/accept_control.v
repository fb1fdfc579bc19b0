// Accept handling: event numbers, own-accept test, accept queue, copy scheduling and ECR.
module accept_control (
    input  wire         clk,
    input  wire         rst,

    input  wire [6:0]   event_tick,
    input  wire         frame_valid,
    input  wire [11:0]  event_bcn,

    // timing line, proc strobes of event_scheduler
    input  wire         accept_strobe,
    input  wire [11:0]  accept_bcn,
    input  wire         ecr_strobe,

    // bunch domain, sampled directly
    input  wire         bunch_reset,           // timing_rx, bunch_count was set by a BCR
    input  wire         bunch_rst,             // bunch domain reset, asserted asynchronously

    // settings
    input  wire [8:0]   accept_latency,
    input  wire [1:0]   readout_mode,
    input  wire [3:0]   jet_cap,
    input  wire [31:0]  source_id,             // bits 30 to 24 are 0
    input  wire [31:0]  run_number,
    input  wire         counter_clear,

    output wire [3:0]   event_slot,            // event number modulo 16

    // trigger type matching
    output reg          accept,                // every accept, one cycle after stage B
    output reg          push,                  // an own accept taken, with accept
    output reg  [5:0]   push_index,
    output reg  [23:0]  push_l1id,             // L1ID of the accept
    output reg          ecr_taken,             // in step with push, after it
    output reg  [23:0]  accepts_since_ecr,     // before the ECR in the cycle of ecr_taken
    output wire [6:0]   queue_write_pointer,

    // copy from the ring to the buffer
    output reg          copy_read,
    output reg  [3:0]   copy_ring_slot,
    output reg  [6:0]   copy_word,
    output reg          copy_write,
    output reg  [3:0]   copy_buffer_slot,
    output reg  [6:0]   copy_write_word,

    // fragment builder
    output wire         ecr_discard,           // the ECR acts in this cycle
    output wire         build_ready,
    output wire [5:0]   build_index,
    output wire         build_overflow,
    output wire [3:0]   build_slot,
    output wire [11:0]  build_event_number,
    output wire [11:0]  build_bcn,
    output wire [31:0]  build_event_id,        // {ECRID, L1ID}
    output wire [15:0]  build_orbit,
    output wire         build_raw,
    output wire [3:0]   build_jet_cap,
    output wire [24:0]  build_source_id,       // SOURCE_ID bits 31 and 23 to 0
    output wire [31:0]  build_run_number,
    input  wire         fragment_commit,       // never in the cycle of ecr_discard
    input  wire         fragment_has_slot,     // the committed fragment held a buffer slot

    // BUSY and status
    output wire [6:0]   events_pending,        // E
    output reg          l1id_valid,
    output wire [31:0]  l1id,                  // register L1ID
    output reg  [31:0]  accept_count,
    output reg  [31:0]  own_accept_count,
    output reg  [31:0]  own_accept_ignored,
    output reg  [31:0]  overflow_count,
    output reg  [31:0]  ecr_discard_count,
    output reg          overflow_pulse,
    output reg          discard_pulse
);

    localparam [11:0] ORBIT = 12'd3564;

    // EVENT NUMBERS
    // event_number counts at tick 0 and is 0 in the frame that aligned the schedule, so it
    // matches the record's event sequence. A frame is live when frame_valid was high at
    // its tick 0.
    reg [11:0] event_number;
    reg        frame_valid_last;
    reg        live;
    reg [11:0] slot_bcn [0:15];
    reg [15:0] slot_live;
    reg [15:0] slot_taken;

    assign event_slot = event_number[3:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            event_number     <= 12'd0;
            frame_valid_last <= 1'b0;
            live             <= 1'b0;
        end else begin
            frame_valid_last <= frame_valid;
            if (frame_valid && !frame_valid_last)
                event_number <= 12'd0;
            else if (event_tick == 7'd71 && frame_valid)
                event_number <= event_number + 12'd1;
            if (event_tick == 7'd71)
                live <= frame_valid;
        end

    // slot BCN, known from tick 8
    always @(posedge clk)
        if (event_tick == 7'd8)
            slot_bcn[event_number[3:0]] <= event_bcn;

    // BUNCH DOMAIN STATE
    // The bunch reset is asserted asynchronously, so its level is synchronized. The BCR
    // flag is a bunch register taken one proc cycle after its edge like the other strobes.
    (* async_reg = "true" *) reg bunch_state_meta;
    (* async_reg = "true" *) reg bunch_state_sync;
    reg bcr_capture, bcr_last;

    always @(posedge clk) begin
        bunch_state_meta <= bunch_rst;
        bunch_state_sync <= bunch_state_meta;
        bcr_capture      <= bunch_reset;
        bcr_last         <= bcr_capture;
    end

    wire bcr_seen = bcr_capture && !bcr_last;

    // OWN-ACCEPT TEST
    // Stage A subtracts the latency modulo the orbit, stage M compares with every slot,
    // stage B finds the slot and its event number, and the accept is taken in stage B.
    // The decision is made in stage M and registered. Stages M and B of one accept never
    // straddle tick 0, so both see the same settings. The ECR travels in step and acts
    // after the accept of its own crossing, which still belongs to the old period.
    reg        accept_a, ecr_a;
    reg [11:0] target_a;
    reg        accept_m, ecr_m;
    reg [11:0] target_m;
    reg [15:0] match_m;
    reg        accept_b, ecr_b;
    reg [11:0] target_b;
    reg        queue_full;
    reg        own_b;
    reg        take;
    reg [3:0]  slot_b;
    reg [11:0] number_b;

    wire [12:0] target_difference = {1'b0, accept_bcn} - {4'd0, accept_latency};
    wire [11:0] target_wrapped    = accept_bcn + ORBIT - {3'd0, accept_latency};
    wire [11:0] target_bcn        = target_difference[12] ? target_wrapped : target_difference[11:0];

    reg [15:0] slot_match;
    reg [3:0]  match_slot;
    integer    slot;

    always @(*) begin
        match_slot = 4'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            slot_match[slot] = slot_live[slot] && slot_bcn[slot] == target_a;
            if (match_m[slot])
                match_slot = slot[3:0];
        end
    end

    wire [11:0] match_number = {event_number[11:4] - {7'd0, match_slot > event_number[3:0]},
                                match_slot};

    always @(posedge clk or posedge rst)
        if (rst) begin
            accept_a <= 1'b0;
            ecr_a    <= 1'b0;
            target_a <= 12'd0;
            accept_m <= 1'b0;
            ecr_m    <= 1'b0;
            target_m <= 12'd0;
            match_m  <= 16'd0;
            accept_b <= 1'b0;
            ecr_b    <= 1'b0;
            target_b <= 12'd0;
            own_b    <= 1'b0;
            take     <= 1'b0;
            slot_b   <= 4'd0;
            number_b <= 12'd0;
        end else begin
            accept_a <= accept_strobe;
            ecr_a    <= ecr_strobe;
            target_a <= target_bcn;
            accept_m <= accept_a;
            ecr_m    <= ecr_a;
            target_m <= target_a;
            match_m  <= accept_a ? slot_match : 16'd0;
            accept_b <= accept_m;
            ecr_b    <= ecr_m;
            target_b <= target_m;
            own_b    <= |match_m;
            take     <= |match_m && readout_mode[0] && l1id_valid && !queue_full &&
                        (match_m & slot_taken) == 16'd0;
            slot_b   <= match_slot;
            number_b <= match_number;
        end

    // QUEUE POINTERS
    // Seven-bit pointers over 64 entries. An entry stays until its fragment is committed,
    // which the builder does only once the entry has its trigger type or has expired.
    reg  [6:0] write_pointer;
    reg  [6:0] copy_pointer;
    reg  [6:0] build_pointer;
    reg  [4:0] buffer_write;
    reg  [4:0] buffer_read;
    reg [63:0] entry_overflow;

    wire [6:0] build_depth = write_pointer - build_pointer;

    assign events_pending      = build_depth;
    assign queue_write_pointer = write_pointer;

    // L1ID AND VALIDITY
    // The L1ID becomes valid at the first ECR after a BCR with the frames aligned, and a
    // reset of either domain makes it invalid again.
    reg [23:0] l1id_next;
    reg [7:0]  ecrid;
    reg [15:0] orbit;
    reg        bcr_since_reset;

    assign l1id        = {ecrid, l1id_next};
    assign ecr_discard = ecr_b;

    always @(posedge clk or posedge rst)
        if (rst) begin
            l1id_next       <= 24'd0;
            ecrid           <= 8'd0;
            orbit           <= 16'd0;
            bcr_since_reset <= 1'b0;
            l1id_valid      <= 1'b0;
        end else begin
            if (ecr_b) begin
                l1id_next <= 24'd0;
                ecrid     <= ecrid + 8'd1;
                orbit     <= 16'd0;
            end else begin
                if (accept_b)
                    l1id_next <= l1id_next + 24'd1;
                if (bcr_seen)
                    orbit <= orbit + 16'd1;
            end

            if (bunch_state_sync) begin
                bcr_since_reset <= 1'b0;
                l1id_valid      <= 1'b0;
            end else begin
                if (bcr_seen)
                    bcr_since_reset <= 1'b1;
                if (ecr_b && bcr_since_reset && frame_valid)
                    l1id_valid <= 1'b1;
            end
        end

    // QUEUE ENTRIES
    // The ECRID is not stored. An ECR drops every entry, so all entries in the queue belong
    // to the current period.
    wire [6:0] unused_source = source_id[30:24];

    // The copy reads only the event number, so it has its own small memory.
    reg [11:0]  copy_number [0:63];
    reg [125:0] entry [0:63];

    always @(posedge clk)
        if (take) begin
            copy_number[write_pointer[5:0]] <= number_b;
            entry[write_pointer[5:0]] <= {number_b, target_b, l1id_next, orbit, readout_mode[1],
                                          jet_cap, source_id[31], source_id[23:0], run_number};
        end

    // COPY SCHEDULE
    // A copy may start from cycle 118 of its event up to cycle 1152, the first cycle of the
    // event that rewrites the slot, whose first word is written nine cycles later. The age
    // tests are registered, so they are made one cycle ahead (117 and 1152). The event
    // number of the head is registered before them, so after every move of the copy
    // pointer, and after a push into an empty queue, the tests rest for three cycles.
    reg  [11:0] head_number;
    wire [11:0] head_frames = event_number - head_number;
    reg         head_present;
    reg         head_complete;
    reg         head_late;
    reg         buffer_free;
    reg  [1:0]  head_settle;
    wire        copy_move;

    always @(posedge clk)
        head_number <= copy_number[copy_pointer[5:0]];

    always @(posedge clk or posedge rst)
        if (rst) begin
            head_present   <= 1'b0;
            head_complete  <= 1'b0;
            head_late      <= 1'b0;
            buffer_free    <= 1'b0;
            head_settle    <= 2'd3;
            queue_full     <= 1'b0;
        end else begin
            head_present   <= copy_pointer != write_pointer;
            head_settle    <= copy_move ? 2'd3 : head_settle - {1'b0, head_settle != 2'd0};
            head_complete  <= head_frames >= 12'd2 || (head_frames == 12'd1 && event_tick >= 7'd45);
            head_late      <= head_frames >= 12'd16;
            buffer_free    <= buffer_write - buffer_read != 5'd16;

            // accepts come at least three cycles apart, so this includes the one before
            queue_full     <= build_depth == 7'd64;
        end

    wire head_waiting = head_present && head_settle == 2'd0 && !copy_read;
    wire copy_start   = head_waiting && head_complete && !head_late && buffer_free;
    wire copy_lost    = head_waiting && head_late;
    wire copy_last    = copy_read && copy_word == 7'd71;

    assign copy_move = ecr_b || copy_lost || copy_last || (take && copy_pointer == write_pointer);

    reg       write_delay;
    reg [3:0] slot_delay;
    reg [6:0] word_delay;

    always @(posedge clk or posedge rst)
        if (rst) begin
            copy_read      <= 1'b0;
            copy_ring_slot <= 4'd0;
            copy_word      <= 7'd0;
        end else if (ecr_b || copy_last) begin
            copy_read <= 1'b0;
            copy_word <= 7'd0;
        end else if (copy_start) begin
            copy_read      <= 1'b1;
            copy_ring_slot <= head_number[3:0];
            copy_word      <= 7'd0;
        end else if (copy_read) begin
            copy_word <= copy_word + 7'd1;
        end

    // buffer write two cycles after the ring read
    always @(posedge clk or posedge rst)
        if (rst) begin
            write_delay      <= 1'b0;
            slot_delay       <= 4'd0;
            word_delay       <= 7'd0;
            copy_write       <= 1'b0;
            copy_buffer_slot <= 4'd0;
            copy_write_word  <= 7'd0;
        end else begin
            write_delay      <= copy_read;
            slot_delay       <= buffer_write[3:0];
            word_delay       <= copy_word;
            copy_write       <= write_delay;
            copy_buffer_slot <= slot_delay;
            copy_write_word  <= word_delay;
        end

    // BUILD HEAD
    // The builder may start on an entry as soon as its last ring word has been read. Its
    // first frame read comes far more than two cycles after that, so it never overtakes the
    // buffer write.
    wire [125:0] head = entry[build_pointer[5:0]];

    assign build_ready        = build_pointer != copy_pointer;
    assign build_index        = build_pointer[5:0];
    assign build_overflow     = entry_overflow[build_pointer[5:0]];
    assign build_slot         = buffer_read[3:0];
    assign build_event_number = head[125:114];
    assign build_bcn          = head[113:102];
    assign build_event_id     = {ecrid, head[101:78]};
    assign build_orbit        = head[77:62];
    assign build_raw          = head[61];
    assign build_jet_cap      = head[60:57];
    assign build_source_id    = head[56:32];
    assign build_run_number   = head[31:0];

    // POINTER UPDATES
    wire [6:0] pushed_pointer = write_pointer + {6'd0, take};

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_pointer  <= 7'd0;
            copy_pointer   <= 7'd0;
            build_pointer  <= 7'd0;
            buffer_write   <= 5'd0;
            buffer_read    <= 5'd0;
            entry_overflow <= 64'd0;
            slot_live      <= 16'd0;
            slot_taken     <= 16'd0;
        end else begin
            write_pointer <= pushed_pointer;
            if (take) begin
                entry_overflow[write_pointer[5:0]] <= 1'b0;
                slot_taken[slot_b] <= 1'b1;
            end

            if (event_tick == 7'd8) begin
                slot_live[event_number[3:0]]  <= live;
                slot_taken[event_number[3:0]] <= 1'b0;
            end

            // an ECR drops every entry, the one taken with it included
            if (ecr_b) begin
                copy_pointer  <= pushed_pointer;
                build_pointer <= pushed_pointer;
                buffer_read   <= buffer_write;
            end else begin
                if (copy_lost) begin
                    entry_overflow[copy_pointer[5:0]] <= 1'b1;
                    copy_pointer <= copy_pointer + 7'd1;
                end
                if (copy_last) begin
                    copy_pointer <= copy_pointer + 7'd1;
                    buffer_write <= buffer_write + 5'd1;
                end
                if (fragment_commit) begin
                    build_pointer <= build_pointer + 7'd1;
                    if (fragment_has_slot)
                        buffer_read <= buffer_read + 5'd1;
                end
            end
        end

    // COUNTERS
    wire [6:0] discarded = build_depth + {6'd0, take};
    reg  [6:0] discarded_last;
    reg        discard_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            accept             <= 1'b0;
            push               <= 1'b0;
            push_index         <= 6'd0;
            push_l1id          <= 24'd0;
            accepts_since_ecr  <= 24'd0;
            ecr_taken          <= 1'b0;
            accept_count       <= 32'd0;
            own_accept_count   <= 32'd0;
            own_accept_ignored <= 32'd0;
            overflow_count     <= 32'd0;
            ecr_discard_count  <= 32'd0;
            discarded_last     <= 7'd0;
            discard_last       <= 1'b0;
            overflow_pulse     <= 1'b0;
            discard_pulse      <= 1'b0;
        end else begin
            accept       <= accept_b;
            push         <= take;
            push_index   <= write_pointer[5:0];
            push_l1id    <= l1id_next;
            accepts_since_ecr <= l1id_next + {23'd0, accept_b};
            ecr_taken    <= ecr_b;

            overflow_pulse <= copy_lost && !ecr_b;
            discard_pulse  <= ecr_b && discarded != 7'd0;
            discard_last   <= ecr_b;
            discarded_last <= discarded;

            if (counter_clear) begin
                accept_count       <= 32'd0;
                own_accept_count   <= 32'd0;
                own_accept_ignored <= 32'd0;
                overflow_count     <= 32'd0;
                ecr_discard_count  <= 32'd0;
            end else begin
                if (accept_b)
                    accept_count <= accept_count + 32'd1;
                if (take)
                    own_accept_count <= own_accept_count + 32'd1;
                if (own_b && !take)
                    own_accept_ignored <= own_accept_ignored + 32'd1;
                if (copy_lost && !ecr_b)
                    overflow_count <= overflow_count + 32'd1;
                if (discard_last)
                    ecr_discard_count <= ecr_discard_count + {25'd0, discarded_last};
            end
        end

endmodule
