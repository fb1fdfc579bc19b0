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
    localparam [2:0] RECORD  = 3'd1;
    localparam [2:0] HEADER  = 3'd2;
    localparam [2:0] TOWERS  = 3'd3;
    localparam [2:0] JETS    = 3'd4;
    localparam [2:0] TAIL    = 3'd5;
    localparam [2:0] LENGTH  = 3'd6;
    localparam [2:0] FINISH  = 3'd7;

    reg [2:0] state;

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

    // valid jets of the record, counted before the jet phase starts to shift the payload
    reg [3:0] jet_count;
    reg [3:0] jets_in_record;
    integer   slot;

    always @(*) begin
        jet_count = 4'd0;
        for (slot = 0; slot < 12; slot = slot + 1)
            jet_count = jet_count + {3'd0, payload[359 - 28*slot]};
    end

    // EMIT
    // One word per cycle at an offset from the length word. The room check is registered
    // and made against the highest offset that the next cycle can write, which is one
    // above the current one, or 192 in raw mode. It is held low in IDLE and FINISH, so the
    // first check of a fragment never uses a space from before the last commit.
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
    // The address register adds a cycle to the two of the block, so a word arrives three
    // cycles after its request.
    reg [3:0] record_request;
    reg [2:0] record_arrive;
    reg [3:0] record_index [0:2];

    wire record_done = record_arrive[2] && record_index[2] == 4'd9;

    assign read_record = record_arrive[0];

    always @(posedge clk or posedge rst)
        if (rst)
            record_arrive <= 3'b000;
        else
            record_arrive <= {record_arrive[1:0], state == RECORD && record_request <= 4'd9};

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
    // Zero-suppressed mode reads four buffer words per pair index, 16 bits of every row.
    // Raw mode reads eight per frame word, 32 bits of every link, and places link r word j
    // at its final offset 12 + 9r + j, so the buffer is read once.
    reg  [4:0]   group;
    reg  [2:0]   group_word;
    reg          loading;
    reg  [1:0]   frame_arrive;
    reg  [1:0]   frame_last;
    reg  [639:0] load;
    reg          load_full;
    reg  [3:0]   load_group;
    reg  [639:0] hold;                         // row hold_row in bits 31 to 0
    reg  [19:0]  hold_mask;
    reg  [4:0]   hold_row;
    reg  [3:0]   hold_group;
    reg  [8:0]   raw_offset;

    wire [4:0] group_count = raw ? 5'd9 : 5'd16;
    wire [2:0] group_last  = raw ? 3'd7 : 3'd3;
    wire       in_flight   = |frame_arrive;
    wire       hold_busy   = |hold_mask;
    wire       towers_done = group == group_count && !loading && !in_flight && !load_full && !hold_busy;

    assign read_frame = loading;

    reg  [19:0] load_mask;
    integer     row;

    always @(*)
        for (row = 0; row < 20; row = row + 1)
            load_mask[row] = raw || (row_good[row] && load[32*row +: 16] != 16'd0);

    // The hold register shifts one row per cycle, and a row whose mask bit is clear is
    // passed over without a write. This avoids a 20-way multiplexer on the write data.
    wire [31:0] tower_word = raw ? hold[31:0]
                                 : {4'h4, 3'd0, hold_row, hold_group, hold[15:0]};
    wire        hold_load  = state == TOWERS && !stop && load_full && !hold_busy;
    wire        hold_step  = state == TOWERS && !stop && hold_busy && (!hold_mask[0] || advance);

    // The data register ignores the ECR and the state, which only the mask needs, to keep
    // its 640 enables short. The top row is refilled with itself rather than cleared, so
    // no reset input is used.
    wire hold_data_load = load_full && !hold_busy;
    wire hold_data_step = hold_busy && (!hold_mask[0] || (room && write_ready));

    always @(posedge clk)
        if (hold_data_load)
            hold <= load;
        else if (hold_data_step)
            hold <= {hold[639:608], hold[639:32]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            frame_arrive <= 2'b00;
            frame_last   <= 2'b00;
        end else begin
            frame_arrive <= {frame_arrive[0], loading};
            frame_last   <= {frame_last[0], loading && group_word == group_last};
        end

    genvar link;
    generate
        for (link = 0; link < 20; link = link + 1) begin : shift
            always @(posedge clk)
                if (frame_arrive[1])
                    load[32*link +: 32] <= {load[32*link +: 28], frame_data[4*link +: 4]};
        end
    endgenerate

    // JETS AND TAIL
    reg [3:0] jet_slot;
    reg [3:0] jets_written;
    reg [2:0] tail_index;

    wire [26:0] jet = payload[358:332];
    wire        jet_write = payload[359] && jets_written < jet_cap_limit;
    wire        jet_capped = jets_in_record > jet_cap_limit;

    wire [19:0] failed_rows  = overflow ? 20'd0 : ~row_good;
    reg         error;
    wire [6:0]  status_one   = overflow ? {4'd0, 1'b1, type_timeout, 1'b0}
                                        : {density_zero, busy_bit, seed_overflow, jet_capped,
                                           1'b0, type_timeout, link_error};
    wire [7:0]  status_two   = overflow ? 8'd0 : {jets_written, jets_in_record};
    wire [3:0]  record_jets  = overflow ? 4'd0 : jets_in_record;
    wire [15:0] module_id    = module_override ? source_id[15:0] : {10'd0, geo_addr};
    wire [3:0]  event_type   = overflow ? 4'd2 : raw ? 4'd1 : 4'd0;

    // tail words in order, density and sub-status only when they apply
    wire tail_skip = (tail_index == 3'd0 && overflow) || (tail_index == 3'd1 && !error);

    // WORD SELECT
    reg [3:0] header_index;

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
                    4'd9:    word_data = 32'hF0000001;
                    default: word_data = {4'hC, 3'd1, raw, 2'd0, geo_addr, record_jets, bcn};
                endcase
            end
            TOWERS: begin
                word_valid  = hold_mask[0];
                word_offset = raw ? raw_offset : next_offset;
                word_data   = tower_word;
            end
            JETS: begin
                word_valid = jet_write;
                word_data  = {4'h8, 1'b0, jet[26:0]};
            end
            TAIL: begin
                word_valid = !tail_skip;
                case (tail_index)
                    3'd0:    word_data = {4'hA, 4'd0, uncovered, rho};
                    3'd1:    word_data = {4'hD, 6'd0, overflow, type_timeout, failed_rows};
                    3'd2:    word_data = {25'd0, status_one};
                    3'd3:    word_data = {24'd0, status_two};
                    3'd4:    word_data = 32'd2;
                    3'd5:    word_data = {23'd0, next_offset - 9'd13};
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

    wire [8:0] offset_bound = (state == TOWERS && raw) ? 9'd192 : next_offset + 9'd1;

    always @(posedge clk or posedge rst)
        if (rst)
            room <= 1'b0;
        else
            room <= state != IDLE && state != FINISH && {3'd0, offset_bound} < write_space;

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

    wire start = head_ready && !settle && write_ready && !ecr_discard;

    assign commit          = state == FINISH && !stop;
    assign fragment_commit   = commit;
    assign fragment_has_slot = !overflow;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state            <= IDLE;
            read_slot        <= 4'd0;
            read_frame_word  <= 7'd0;
            read_record_word <= 4'd0;
            record_request   <= 4'd0;
            header_index     <= 4'd0;
            next_offset      <= 9'd1;
            group            <= 5'd0;
            group_word       <= 3'd0;
            loading          <= 1'b0;
            load_full        <= 1'b0;
            load_group       <= 4'd0;
            hold_mask        <= 20'd0;
            hold_row         <= 5'd0;
            hold_group       <= 4'd0;
            raw_offset       <= 9'd0;
            jet_slot         <= 4'd0;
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
                state     <= IDLE;
                abort     <= 1'b1;
                loading   <= 1'b0;
                load_full <= 1'b0;
                hold_mask <= 20'd0;
            end else begin
                case (state)
                    IDLE: begin
                        next_offset    <= 9'd1;
                        header_index   <= 4'd0;
                        record_request <= 4'd0;
                        group          <= 5'd0;
                        group_word     <= 3'd0;
                        jet_slot       <= 4'd0;
                        jets_written   <= 4'd0;
                        tail_index     <= 3'd0;
                        read_slot      <= build_slot;
                        if (start) begin
                            overflow     <= build_overflow;
                            raw          <= build_raw;
                            type_timeout <= build_type_timeout;
                            state        <= build_overflow ? HEADER : RECORD;
                        end
                    end

                    RECORD: begin
                        read_record_word <= record_request;
                        if (record_request <= 4'd9)
                            record_request <= record_request + 4'd1;
                        if (record_done)
                            state <= HEADER;
                    end

                    HEADER: if (advance) begin
                        next_offset  <= next_offset + 9'd1;
                        header_index <= header_index + 4'd1;
                        if (header_index == 4'd10)
                            state <= overflow ? TAIL : TOWERS;
                    end

                    TOWERS: begin
                        // read requests, one group at a time into the load register
                        if (loading) begin
                            read_frame_word <= read_frame_word + 7'd1;
                            group_word      <= group_word + 3'd1;
                            if (group_word == group_last) begin
                                loading <= 1'b0;
                                group   <= group + 5'd1;
                            end
                        end else if (group != group_count && !in_flight && !load_full) begin
                            loading         <= 1'b1;
                            group_word      <= 3'd0;
                            read_frame_word <= raw ? {group[3:0], 3'd0} : {1'b0, group[3:0], 2'd0} + 7'd4;
                        end

                        if (frame_last[1]) begin
                            load_full  <= 1'b1;
                            load_group <= group[3:0] - 4'd1;
                        end

                        // load to hold, then one word per cycle from the hold register
                        if (hold_load) begin
                            load_full  <= 1'b0;
                            hold_mask  <= load_mask;
                            hold_row   <= 5'd0;
                            hold_group <= load_group;
                            raw_offset <= 9'd12 + {5'd0, load_group};
                        end else if (hold_step) begin
                            hold_mask  <= {1'b0, hold_mask[19:1]};
                            hold_row   <= hold_row + 5'd1;
                            raw_offset <= raw_offset + 9'd9;
                            if (advance && !raw)
                                next_offset <= next_offset + 9'd1;
                        end

                        if (towers_done) begin
                            state <= JETS;
                            if (raw)
                                next_offset <= 9'd192;
                        end
                    end

                    JETS: begin
                        if (advance) begin
                            next_offset  <= next_offset + 9'd1;
                            jets_written <= jets_written + 4'd1;
                        end
                        if (advance || !word_valid) begin
                            jet_slot <= jet_slot + 4'd1;
                            if (jet_slot == 4'd11)
                                state <= TAIL;
                        end
                    end

                    TAIL: begin
                        if (advance)
                            next_offset <= next_offset + 9'd1;
                        if (advance || tail_skip) begin
                            tail_index <= tail_index + 3'd1;
                            if (tail_index == 3'd6)
                                state <= LENGTH;
                        end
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

        if (state == HEADER)
            jets_in_record <= jet_count;
    end

    // CONTEXT CAPTURE
    always @(posedge clk)
        if (state == IDLE && start) begin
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
