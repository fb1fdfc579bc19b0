// Fragment builder: reads the event buffer in accept order and writes each fragment into the fragment FIFO.
module fragment_builder (
    input  wire         clk,
    input  wire         rst,

    // accept queue head
    input  wire         build_ready,
    input  wire         build_overflow,
    input  wire [3:0]   build_slot,
    input  wire [11:0]  build_event_number,
    input  wire [11:0]  build_bcn,
    input  wire [31:0]  build_event_id,
    input  wire [15:0]  build_orbit,
    input  wire         build_raw,
    input  wire [3:0]   build_jet_cap,
    input  wire [24:0]  build_source_id,       // SOURCE_ID bits 31 and 23 to 0
    input  wire [31:0]  build_run_number,
    input  wire         ecr_discard,
    output wire         fragment_commit,
    output wire         fragment_has_slot,

    // trigger type of the head
    input  wire         build_type_ready,
    input  wire [7:0]   build_type,
    input  wire         build_type_timeout,
    input  wire [7:0]   ttype_default,

    input  wire [5:0]   geo_addr,
    input  wire         counter_clear,

    // event buffer, data two cycles after the address
    output wire         read_frame,
    output wire         read_record,
    output reg  [3:0]   read_slot,
    output reg  [6:0]   read_frame_word,
    output reg  [3:0]   read_record_word,
    input  wire [79:0]  frame_data,
    input  wire [71:0]  record_data,
    input  wire [15:0]  frame_groups,          // pair indices with a word, from the copy

    // fragment FIFO write side
    input  wire         write_ready,
    input  wire [11:0]  write_space,
    output reg          write_enable,
    output reg  [8:0]   write_offset,
    output reg  [31:0]  write_data,
    output wire         commit,
    output reg  [8:0]   commit_words,
    output reg          abort,

    output reg  [31:0]  fragment_count,
    output reg  [31:0]  ttype_timeout_count,
    output reg          timeout_pulse,
    output reg          jet_cap_pulse
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] HEADER  = 3'd1;
    localparam [2:0] TOWERS  = 3'd2;
    localparam [2:0] JETS    = 3'd3;
    localparam [2:0] TAIL    = 3'd4;
    localparam [2:0] LENGTH  = 3'd5;
    localparam [2:0] FINISH  = 3'd6;

    reg [2:0] state;
    reg [3:0] header_index;

    // FRAGMENT CONTEXT
    reg        overflow;
    reg        raw;
    reg [3:0]  jet_cap_limit;
    reg [11:0] sequence_number;
    reg [11:0] bcn;
    reg [31:0] event_id;
    reg [15:0] orbit;
    reg        module_override;
    reg [23:0] source_id;
    reg [31:0] run_number;
    reg [7:0]  trigger_type;
    reg        type_timeout;

    // RECORD
    // Only the header fields that the fragment repeats are kept. The event entry sits
    // above the tick in word 0.
    reg [13:0]  rho;
    reg         link_error;
    reg         busy_bit;
    reg         density_zero;
    reg [19:0]  row_good;
    reg [9:0]   uncovered;
    reg         seed_overflow;
    reg [359:0] payload;

    wire unused_padding = record_data[71];

    // valid jets of the record, counted once the record is in, before the jet phase shifts
    // the payload
    reg [11:0] jet_valid;
    reg [3:0]  jet_count;
    reg [3:0]  jets_in_record;
    integer    slot;

    always @(*) begin
        jet_count = 4'd0;
        for (slot = 0; slot < 12; slot = slot + 1) begin
            jet_valid[slot] = payload[359 - 28*slot];
            jet_count       = jet_count + {3'd0, jet_valid[slot]};
        end
    end

    // EMIT
    // One word per cycle at an offset from the length word. The room check is registered
    // and made against the highest offset that the next cycle can write.
    reg        word_valid;
    reg [8:0]  word_offset;
    reg [31:0] word_data;
    reg [8:0]  next_offset;
    reg        room;

    wire advance = word_valid && room && write_ready;
    wire stop    = ecr_discard || !write_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_enable <= 1'b0;
            write_offset <= 9'd0;
            write_data   <= 32'd0;
        end else begin
            write_enable <= advance && !stop;
            write_offset <= word_offset;
            write_data   <= word_data;
        end

    // RECORD READ
    // Runs beside the header words. The address register adds a cycle to the two of the
    // block, so a word arrives three cycles after its request.
    reg       record_reading;
    reg [3:0] record_request;
    reg [2:0] record_arrive;
    reg [3:0] record_index [0:2];
    reg       record_complete;
    reg       record_ready;                  // every record word of this fragment is in

    wire record_done = record_arrive[2] && record_index[2] == 4'd9;

    assign read_record = record_arrive[0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            record_arrive   <= 3'b000;
            record_complete <= 1'b0;
            record_ready    <= 1'b0;
        end else begin
            record_arrive   <= {record_arrive[1:0], record_reading};
            record_complete <= record_done;
            if (state == IDLE)
                record_ready <= 1'b0;
            else if (record_complete)
                record_ready <= 1'b1;
        end

    always @(posedge clk) begin
        record_index[0] <= record_request;
        record_index[1] <= record_index[0];
        record_index[2] <= record_index[1];
        if (record_arrive[2]) begin
            if (record_index[2] == 4'd0) begin
                rho           <= record_data[19:6];
                link_error    <= record_data[5];
                busy_bit      <= record_data[4];
                density_zero  <= record_data[2];
                row_good      <= record_data[59:40];
                uncovered     <= record_data[69:60];
                seed_overflow <= record_data[70];
            end
        end
    end

    // TOWER GROUPS
    // Zero-suppressed mode reads four buffer words per pair index, 16 bits of every row,
    // and only the pair indices that the copy found a word in. Raw mode reads eight per
    // frame word, 32 bits of every link, and places link r word j at its final offset
    // 12 + 9r + j, so the buffer is read once. The first group is read during the header
    // words.
    reg  [15:0]  group_pending;                // groups still to read
    reg  [3:0]   reading_group;
    reg  [3:0]   frame_group [0:1];
    reg  [2:0]   group_word;
    reg          loading;
    reg  [1:0]   frame_arrive;
    reg  [1:0]   frame_last;
    reg  [639:0] load;
    reg  [19:0]  load_hit;                     // rows with a non-zero nibble in the group
    reg  [1:0]   frame_first;
    reg          load_full;
    reg  [3:0]   load_group;
    reg  [639:0] hold;
    reg  [19:0]  hold_mask;                    // rows still to write
    reg  [19:0]  hold_select;                  // lowest set bit of hold_mask
    reg  [4:0]   hold_words;                   // set bits of hold_mask
    reg  [3:0]   hold_group;
    reg  [8:0]   raw_offset;

    wire [2:0]  group_last  = raw ? 3'd7 : 3'd3;
    wire        in_flight   = |frame_arrive;
    wire        hold_busy   = hold_words != 5'd0;
    wire        hold_single = hold_words == 5'd1;
    wire        tower_read  = (state == HEADER && !overflow && header_index > 4'd1) || state == TOWERS;
    wire [15:0] group_lowest = group_pending & (~group_pending + 16'd1);

    // The next group to read is registered. A group is picked at the earliest four cycles
    // after the one before, and the first one two cycles after group_pending is loaded.
    reg [15:0] group_pick;
    reg [3:0]  pick_index;
    reg [6:0]  pick_word;
    reg [3:0]  lowest_index;
    reg [6:0]  lowest_word;
    integer    candidate;

    always @(*) begin
        lowest_index = 4'd0;
        lowest_word  = 7'd0;
        for (candidate = 0; candidate < 16; candidate = candidate + 1)
            if (group_lowest[candidate]) begin
                lowest_index = lowest_index | candidate[3:0];
                lowest_word  = lowest_word | (raw ? 7'd8 * candidate[6:0] : 7'd4 * candidate[6:0] + 7'd4);
            end
    end

    always @(posedge clk) begin
        group_pick <= group_lowest;
        pick_index <= lowest_index;
        pick_word  <= lowest_word;
    end

    // The reads of the next zero-suppressed group may follow the last read of a group
    // directly. Its first word lands in the load register three cycles later, in the
    // cycle in which the hold must take the group before it. That is certain only when
    // the hold has four words left at most and the FIFO has room for them.
    reg room_far;

    wire chain = !raw && state == TOWERS && !load_full && hold_words <= 5'd4 && room_far;

    assign read_frame = loading;

    reg  [19:0] load_mask;
    integer     row;

    // rows of the group with a word, counted in four quarters of five rows and then added,
    // so the count is a shallow tree rather than a chain of twenty adders
    function [2:0] count_five;
        input [4:0] bits;
        count_five = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]} +
                     {2'd0, bits[4]};
    endfunction

    always @(*)
        for (row = 0; row < 20; row = row + 1)
            load_mask[row] = raw || (row_good[row] && load_hit[row]);

    wire [3:0] load_half_low  = {1'b0, count_five(load_mask[4:0])} + {1'b0, count_five(load_mask[9:5])};
    wire [3:0] load_half_high = {1'b0, count_five(load_mask[14:10])} + {1'b0, count_five(load_mask[19:15])};
    wire [4:0] load_words     = {1'b0, load_half_low} + {1'b0, load_half_high};

    // The hold register keeps a whole group, and the lowest row still to write is picked
    // by a one-hot select, so rows without a word take no cycle.
    reg [31:0] row_data;
    reg [4:0]  hold_row;
    integer    pick;

    always @(*) begin
        row_data = 32'd0;
        hold_row = 5'd0;
        for (pick = 0; pick < 20; pick = pick + 1) begin
            row_data = row_data | (hold[32*pick +: 32] & {32{hold_select[pick]}});
            hold_row = hold_row | (hold_select[pick] ? pick[4:0] : 5'd0);
        end
    end

    wire [31:0] tower_word   = raw ? row_data : {4'h4, 3'd0, hold_row, hold_group, row_data[15:0]};
    wire        hold_leaving = hold_single && advance && state == TOWERS;
    wire [19:0] mask_left    = hold_mask & ~hold_select;

    // The last header word hands the first group to the hold, so the tower words follow it
    // without a gap.
    wire header_end = state == HEADER && header_index == 4'd9 && advance;
    wire hold_load  = (state == TOWERS || header_end) && !overflow && !stop && load_full &&
                      (!hold_busy || hold_leaving);

    // The data register ignores the ECR and the state, which only the mask needs, to keep
    // its 640 enables short. The mask is empty outside the tower words.
    wire hold_data_load = load_full && (!hold_busy || (hold_single && room && write_ready));

    always @(posedge clk)
        if (hold_data_load)
            hold <= load;

    always @(posedge clk or posedge rst)
        if (rst) begin
            frame_arrive <= 2'b00;
            frame_first  <= 2'b00;
            frame_last   <= 2'b00;
        end else begin
            frame_arrive <= {frame_arrive[0], loading};
            frame_first  <= {frame_first[0], loading && group_word == 3'd0};
            frame_last   <= {frame_last[0], loading && group_word == group_last};
        end

    always @(posedge clk) begin
        frame_group[0] <= reading_group;
        frame_group[1] <= frame_group[0];
    end

    genvar link;
    generate
        for (link = 0; link < 20; link = link + 1) begin : shift
            always @(posedge clk)
                if (frame_arrive[1]) begin
                    load[32*link +: 32] <= {load[32*link +: 28], frame_data[4*link +: 4]};
                    load_hit[link]      <= (load_hit[link] && !frame_first[1]) ||
                                           frame_data[4*link +: 4] != 4'd0;
                end
        end
    endgenerate

    // JETS AND TAIL
    reg [3:0] jets_written;
    reg [2:0] tail_index;

    wire [26:0] jet = payload[358:332];
    wire        jet_write = jet_valid[0] && jets_written < jet_cap_limit;
    wire        jet_capped = jets_in_record > jet_cap_limit;
    wire        jets_end = jet_valid[11:1] == 11'd0 ||
                           jets_written + {3'd0, advance} >= jet_cap_limit;

    wire [19:0] failed_rows  = overflow ? 20'd0 : ~row_good;
    reg         error;
    wire [6:0]  status_one   = overflow ? {4'd0, 1'b1, type_timeout, 1'b0}
                                        : {density_zero, busy_bit, seed_overflow, jet_capped,
                                           1'b0, type_timeout, link_error};
    wire [7:0]  status_two   = overflow ? 8'd0 : {jets_written, jets_in_record};
    wire [3:0]  record_jets  = overflow ? 4'd0 : jets_in_record;
    wire [15:0] module_id    = module_override ? source_id[15:0] : {10'd0, geo_addr};
    wire [3:0]  event_type   = overflow ? 4'd2 : raw ? 4'd1 : 4'd0;

    // Tail words: the sub-block header at its offset 11, then the density word, the
    // sub-status word, the two status words and the trailer. The density and sub-status
    // words are passed over without a cycle when they do not apply.
    reg [2:0] tail_next;

    always @(*)
        case (tail_index)
            3'd0:    tail_next = overflow ? 3'd2 : 3'd1;
            3'd1:    tail_next = error ? 3'd2 : 3'd3;
            default: tail_next = tail_index + 3'd1;
        endcase

    // WORD SELECT
    always @(*) begin
        word_valid  = 1'b0;
        word_offset = next_offset;
        word_data   = 32'd0;
        case (state)
            HEADER: begin
                word_valid = 1'b1;
                case (header_index)
                    4'd0:    word_data = 32'hEE1234EE;
                    4'd1:    word_data = 32'd9;
                    4'd2:    word_data = 32'h03000000;
                    4'd3:    word_data = {8'd0, source_id[23:16], module_id};
                    4'd4:    word_data = run_number;
                    4'd5:    word_data = event_id;
                    4'd6:    word_data = {20'd0, bcn};
                    4'd7:    word_data = {24'd0, trigger_type};
                    4'd8:    word_data = {orbit, sequence_number, event_type};
                    default: word_data = 32'hF0000001;
                endcase
            end
            TOWERS: begin
                word_valid  = hold_busy;
                word_offset = raw ? raw_offset : next_offset;
                word_data   = tower_word;
            end
            JETS: begin
                word_valid = jet_write;
                word_data  = {4'h8, 1'b0, jet[26:0]};
            end
            TAIL: begin
                word_valid = 1'b1;
                case (tail_index)
                    3'd0: begin
                        word_offset = 9'd11;
                        word_data   = {4'hC, 3'd1, raw, 2'd0, geo_addr, record_jets, bcn};
                    end
                    3'd1:    word_data = {4'hA, 4'd0, uncovered, rho};
                    3'd2:    word_data = {4'hD, 6'd0, overflow, type_timeout, failed_rows};
                    3'd3:    word_data = {25'd0, status_one};
                    3'd4:    word_data = {24'd0, status_two};
                    3'd5:    word_data = 32'd2;
                    3'd6:    word_data = {23'd0, next_offset - 9'd13};
                    default: word_data = 32'd1;
                endcase
            end
            LENGTH: begin
                word_valid  = 1'b1;
                word_offset = 9'd0;
                word_data   = {23'd0, next_offset - 9'd1};
            end
            default: ;
        endcase
    end

    // The next cycle's word must fit, whether or not this cycle writes. The last header
    // word is followed by offset 12, a raw row by one 9 higher at most, the last trailer
    // word by the length word at 0. The space above each offset register is formed first
    // and compared with small constants, which keeps the adder off the state decode.
    wire [12:0] space_next = {1'b0, write_space} - {4'd0, next_offset};
    wire [12:0] space_raw  = {1'b0, write_space} - {4'd0, raw_offset};

    function above;                          // space > limit, for a limit below 16
        input [12:0] space;
        input [3:0]  limit;
        above = !space[12] && (space[11:4] != 8'd0 || space[3:0] > limit);
    endfunction

    reg fits;

    always @(*)
        case (state)
            HEADER:  fits = above(space_next, 4'd2);
            TOWERS:  fits = raw ? above(space_raw, 4'd9) : above(space_next, 4'd1);
            TAIL:    fits = above(space_next, tail_index == 3'd7 ? 4'd0 : 4'd1);
            LENGTH:  fits = write_space != 12'd0;
            default: fits = above(space_next, 4'd1);
        endcase

    // SEQUENCE
    // The head checks are registered. They are stale only in the cycle after the build
    // pointer moves, at a commit or an ECR, and no start is made then. The commit is not
    // registered, so an ECR in its cycle can still cancel it.
    reg head_ready;
    reg settle;

    always @(posedge clk or posedge rst)
        if (rst) begin
            head_ready <= 1'b0;
            settle     <= 1'b1;
            error      <= 1'b0;
        end else begin
            head_ready <= build_ready && build_type_ready;
            settle     <= state == FINISH || ecr_discard;
            error      <= overflow || type_timeout || failed_rows != 20'd0;
        end

    wire start = state == IDLE && head_ready && !settle && write_ready && !ecr_discard;

    // write_space counts a commit from the cycle after it, so the check made in the
    // cycle of a start already sees the last commit.
    always @(posedge clk or posedge rst)
        if (rst)
            room <= 1'b0;
        else
            room <= (state != IDLE || start) && state != FINISH && fits;

    always @(posedge clk)
        room_far <= above(space_next, 4'd6);

    assign commit            = state == FINISH && !stop;
    assign fragment_commit   = commit;
    assign fragment_has_slot = !overflow;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state            <= IDLE;
            read_slot        <= 4'd0;
            read_frame_word  <= 7'd0;
            read_record_word <= 4'd0;
            record_reading   <= 1'b0;
            record_request   <= 4'd0;
            header_index     <= 4'd0;
            next_offset      <= 9'd1;
            group_pending    <= 16'd0;
            reading_group    <= 4'd0;
            group_word       <= 3'd0;
            loading          <= 1'b0;
            load_full        <= 1'b0;
            load_group       <= 4'd0;
            hold_mask        <= 20'd0;
            hold_select      <= 20'd0;
            hold_words       <= 5'd0;
            hold_group       <= 4'd0;
            raw_offset       <= 9'd12;
            jets_written     <= 4'd0;
            tail_index       <= 3'd0;
            commit_words     <= 9'd0;
            abort            <= 1'b0;
            overflow         <= 1'b0;
            raw              <= 1'b0;
            type_timeout     <= 1'b0;
        end else begin
            abort <= 1'b0;

            if (state != IDLE && stop) begin
                // An ECR drops the fragment. A FIFO reset drops it too, and the same entry
                // is built again from the buffer once the write side is released.
                state          <= IDLE;
                abort          <= 1'b1;
                record_reading <= 1'b0;
                loading        <= 1'b0;
                load_full      <= 1'b0;
                hold_mask      <= 20'd0;
                hold_select    <= 20'd0;
                hold_words     <= 5'd0;
            end else begin
                // RECORD REQUESTS
                if (record_reading) begin
                    read_record_word <= record_request;
                    record_request   <= record_request + 4'd1;
                    if (record_request == 4'd9)
                        record_reading <= 1'b0;
                end

                // GROUP READS
                // A group is read once the load register is free and the reads of the
                // one before have landed, or straight after them when chain allows it.
                if (state == HEADER && header_index == 4'd0)
                    group_pending <= raw ? 16'h01FF : frame_groups;

                if (tower_read) begin
                    if (loading && group_word != group_last) begin
                        read_frame_word <= read_frame_word + 7'd1;
                        group_word      <= group_word + 3'd1;
                    end else if (group_pick != 16'd0 && (loading ? chain : !in_flight && !load_full)) begin
                        loading         <= 1'b1;
                        group_word      <= 3'd0;
                        read_frame_word <= pick_word;
                        reading_group   <= pick_index;
                        group_pending   <= group_pending & ~group_pick;
                    end else begin
                        loading <= 1'b0;
                    end

                    if (frame_last[1]) begin
                        load_full  <= 1'b1;
                        load_group <= frame_group[1];
                    end
                end

                // HOLD
                if (hold_load) begin
                    load_full   <= 1'b0;
                    hold_mask   <= load_mask;
                    hold_select <= load_mask & (~load_mask + 20'd1);
                    hold_words  <= load_words;
                    hold_group  <= load_group;
                    raw_offset  <= 9'd12 + {5'd0, load_group};
                end else if (state == TOWERS && advance) begin
                    hold_mask   <= mask_left;
                    hold_select <= mask_left & (~mask_left + 20'd1);
                    hold_words  <= hold_words - 5'd1;
                    raw_offset  <= raw_offset + 9'd9;
                end

                case (state)
                    IDLE: begin
                        next_offset    <= 9'd1;
                        header_index   <= 4'd0;
                        record_request <= 4'd0;
                        group_pending  <= 16'd0;
                        group_word     <= 3'd0;
                        jets_written   <= 4'd0;
                        tail_index     <= 3'd0;
                        raw_offset     <= 9'd12;
                        read_slot      <= build_slot;
                        if (start) begin
                            overflow       <= build_overflow;
                            raw            <= build_raw;
                            type_timeout   <= build_type_timeout;
                            record_reading <= !build_overflow;
                            state          <= HEADER;
                        end
                    end

                    HEADER: if (advance) begin
                        next_offset  <= next_offset + 9'd1;
                        header_index <= header_index + 4'd1;
                        if (header_index == 4'd9) begin
                            next_offset <= 9'd12;
                            state       <= overflow ? TAIL : TOWERS;
                        end
                    end

                    TOWERS: begin
                        if (advance && !raw)
                            next_offset <= next_offset + 9'd1;

                        if (group_pending == 16'd0 && !loading && !in_flight && !load_full &&
                            (!hold_busy || hold_leaving) && record_ready) begin
                            state <= (jets_in_record == 4'd0 || jet_cap_limit == 4'd0) ? TAIL : JETS;
                            if (raw)
                                next_offset <= 9'd192;
                        end
                    end

                    JETS: begin
                        if (advance) begin
                            next_offset  <= next_offset + 9'd1;
                            jets_written <= jets_written + 4'd1;
                        end
                        if ((advance || !word_valid) && jets_end)
                            state <= TAIL;
                    end

                    TAIL: if (advance) begin
                        if (tail_index != 3'd0)
                            next_offset <= next_offset + 9'd1;
                        tail_index <= tail_next;
                        if (tail_index == 3'd7)
                            state <= LENGTH;
                    end

                    LENGTH: if (advance) begin
                        commit_words <= next_offset;
                        state        <= FINISH;
                    end

                    default: state <= IDLE;
                endcase
            end
        end

    // PAYLOAD
    // Filled by the record read, then shifted by one jet slot per step of the jet phase.
    always @(posedge clk) begin
        if (record_arrive[2] && record_index[2] != 4'd0)
            payload <= {payload[319:0], record_data[39:0]};
        else if (state == JETS && !stop && (advance || !word_valid))
            payload <= {payload[331:0], 28'd0};

        if (record_complete)
            jets_in_record <= jet_count;
    end

    // CONTEXT CAPTURE
    always @(posedge clk)
        if (start) begin
            jet_cap_limit   <= build_jet_cap;
            sequence_number <= build_event_number;
            bcn             <= build_bcn;
            event_id        <= build_event_id;
            orbit           <= build_orbit;
            module_override <= build_source_id[24];
            source_id       <= build_source_id[23:0];
            run_number      <= build_run_number;
            trigger_type    <= build_type_timeout ? ttype_default : build_type;
        end

    // COUNTERS
    always @(posedge clk or posedge rst)
        if (rst) begin
            fragment_count      <= 32'd0;
            ttype_timeout_count <= 32'd0;
            timeout_pulse       <= 1'b0;
            jet_cap_pulse       <= 1'b0;
        end else begin
            timeout_pulse <= commit && type_timeout;
            jet_cap_pulse <= commit && !overflow && jet_capped;
            if (counter_clear) begin
                fragment_count      <= 32'd0;
                ttype_timeout_count <= 32'd0;
            end else if (commit) begin
                fragment_count <= fragment_count + 32'd1;
                if (type_timeout)
                    ttype_timeout_count <= ttype_timeout_count + 32'd1;
            end
        end

endmodule
