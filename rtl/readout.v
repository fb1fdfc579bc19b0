// Readout unit: accept pipeline, event ring and buffer, fragment builder, fragment FIFO and BUSY.
module readout (
    input  wire         clk,                   // proc
    input  wire         rst,
    input  wire         clk_eth,
    input  wire         rst_eth,

    // event schedule
    input  wire [6:0]   event_tick,
    input  wire         frame_valid,
    input  wire [11:0]  event_bcn,

    // timing line, proc strobes of event_scheduler
    input  wire         accept_strobe,
    input  wire [11:0]  accept_bcn,
    input  wire         ecr_strobe,
    input  wire         trigger_type_strobe,
    input  wire [7:0]   trigger_type_data,

    // bunch domain
    input  wire         bunch_reset,           // timing_rx, BCR seen
    input  wire         parity_error,          // timing_rx, message with bad parity
    input  wire         bunch_rst,             // bunch domain reset

    // link words and record
    input  wire [79:0]  link_word,
    input  wire         link_word_valid,
    input  wire [39:0]  record_tick,
    input  wire         record_tick_valid,
    input  wire [19:0]  event_row_good,
    input  wire [9:0]   event_uncovered_count,
    input  wire         event_seed_overflow,

    // settings, proc
    input  wire [8:0]   accept_latency,
    input  wire [15:0]  ttype_timeout,
    input  wire [7:0]   ttype_default,
    input  wire [4:0]   busy_events,
    input  wire [11:0]  busy_words_on,
    input  wire [11:0]  busy_words_off,
    input  wire [3:0]   jet_cap,
    input  wire [1:0]   readout_mode,
    input  wire [31:0]  source_id,
    input  wire [31:0]  run_number,
    input  wire         counter_clear,
    input  wire [5:0]   geo_addr,              // static after the eth reset

    // fragment FIFO read port, eth
    output wire [11:0]  frag_level,
    input  wire         frag_read,
    output wire [31:0]  frag_data,
    input  wire         frag_sending,
    output wire         frag_flush,
    output wire         fragment_fifo_reset,   // eth

    // BUSY pad and status, proc
    output wire         busy,
    output wire         event_flag,
    output wire         word_flag,
    output wire         l1id_valid,
    output wire [31:0]  l1id,
    output wire [31:0]  accept_count,
    output wire [31:0]  own_accept_count,
    output wire [31:0]  own_accept_ignored,
    output wire [31:0]  fragment_count,
    output wire [31:0]  overflow_count,
    output wire [31:0]  ecr_discard_count,
    output wire [31:0]  ttype_timeout_count,
    output wire [31:0]  ttype_late_count,
    output wire [31:0]  ttype_spare_count,
    output wire [31:0]  ttype_lost_count,
    output wire [31:0]  busy_cycles,
    output wire [16:0]  sticky_set
);

    // ACCEPTS
    wire [3:0]  event_slot;
    wire        accept, push, ecr_taken, ecr_discard;
    wire [5:0]  push_index;
    wire [23:0] push_l1id, accepts_since_ecr;
    wire [6:0]  queue_write_pointer, events_pending;
    wire        copy_read, copy_write;
    wire [3:0]  copy_ring_slot, copy_buffer_slot;
    wire [6:0]  copy_word, copy_write_word;
    wire        build_ready, build_overflow, build_raw, fragment_commit, fragment_has_slot;
    wire [5:0]  build_index;
    wire [3:0]  build_slot, build_jet_cap;
    wire [11:0] build_event_number, build_bcn;
    wire [31:0] build_event_id, build_run_number;
    wire [24:0] build_source_id;
    wire [15:0] build_orbit;
    wire        overflow_pulse, discard_pulse;

    accept_control accepts (
        .clk(clk),
        .rst(rst),
        .event_tick(event_tick),
        .frame_valid(frame_valid),
        .event_bcn(event_bcn),
        .accept_strobe(accept_strobe),
        .accept_bcn(accept_bcn),
        .ecr_strobe(ecr_strobe),
        .bunch_reset(bunch_reset),
        .bunch_rst(bunch_rst),
        .accept_latency(accept_latency),
        .readout_mode(readout_mode),
        .jet_cap(jet_cap),
        .source_id(source_id),
        .run_number(run_number),
        .counter_clear(counter_clear),
        .event_slot(event_slot),
        .accept(accept),
        .push(push),
        .push_index(push_index),
        .push_l1id(push_l1id),
        .ecr_taken(ecr_taken),
        .accepts_since_ecr(accepts_since_ecr),
        .queue_write_pointer(queue_write_pointer),
        .copy_read(copy_read),
        .copy_ring_slot(copy_ring_slot),
        .copy_word(copy_word),
        .copy_write(copy_write),
        .copy_buffer_slot(copy_buffer_slot),
        .copy_write_word(copy_write_word),
        .ecr_discard(ecr_discard),
        .build_ready(build_ready),
        .build_index(build_index),
        .build_overflow(build_overflow),
        .build_slot(build_slot),
        .build_event_number(build_event_number),
        .build_bcn(build_bcn),
        .build_event_id(build_event_id),
        .build_orbit(build_orbit),
        .build_raw(build_raw),
        .build_jet_cap(build_jet_cap),
        .build_source_id(build_source_id),
        .build_run_number(build_run_number),
        .fragment_commit(fragment_commit),
        .fragment_has_slot(fragment_has_slot),
        .events_pending(events_pending),
        .l1id_valid(l1id_valid),
        .l1id(l1id),
        .accept_count(accept_count),
        .own_accept_count(own_accept_count),
        .own_accept_ignored(own_accept_ignored),
        .overflow_count(overflow_count),
        .ecr_discard_count(ecr_discard_count),
        .overflow_pulse(overflow_pulse),
        .discard_pulse(discard_pulse)
    );

    // TRIGGER TYPE
    wire       build_type_ready, build_type_timeout;
    wire [7:0] build_type;
    wire       late_or_spare_pulse;

    ttype_match types (
        .clk(clk),
        .rst(rst),
        .ttype_timeout(ttype_timeout),
        .counter_clear(counter_clear),
        .trigger_type_strobe(trigger_type_strobe),
        .trigger_type_data(trigger_type_data),
        .accept(accept),
        .push(push),
        .push_index(push_index),
        .push_l1id(push_l1id),
        .ecr_taken(ecr_taken),
        .accepts_since_ecr(accepts_since_ecr),
        .queue_write_pointer(queue_write_pointer),
        .build_index(build_index),
        .build_type_ready(build_type_ready),
        .build_type(build_type),
        .build_type_timeout(build_type_timeout),
        .ttype_late_count(ttype_late_count),
        .ttype_spare_count(ttype_spare_count),
        .ttype_lost_count(ttype_lost_count),
        .late_or_spare_pulse(late_or_spare_pulse)
    );

    // RING AND BUFFER
    wire [80:0] ring_frame_data, buffer_frame_data;
    wire [71:0] ring_record_data, buffer_record_data;
    wire        read_frame, read_record;
    wire [3:0]  read_slot, read_record_word;
    wire [15:0] frame_groups;
    wire [6:0]  read_frame_word;

    event_ring ring (
        .clk(clk),
        .rst(rst),
        .event_tick(event_tick),
        .frame_valid(frame_valid),
        .event_slot(event_slot),
        .link_word(link_word),
        .link_word_valid(link_word_valid),
        .record_tick(record_tick),
        .record_tick_valid(record_tick_valid),
        .event_row_good(event_row_good),
        .event_uncovered_count(event_uncovered_count),
        .event_seed_overflow(event_seed_overflow),
        .copy_read(copy_read),
        .copy_slot(copy_ring_slot),
        .copy_word(copy_word),
        .copy_frame_data(ring_frame_data),
        .copy_record_data(ring_record_data)
    );

    event_buffer buffer (
        .clk(clk),
        .copy_write(copy_write),
        .copy_slot(copy_buffer_slot),
        .copy_word(copy_write_word),
        .copy_frame_data(ring_frame_data),
        .copy_record_data(ring_record_data),
        .read_frame(read_frame),
        .read_record(read_record),
        .read_slot(read_slot),
        .read_frame_word(read_frame_word),
        .read_record_word(read_record_word),
        .frame_data(buffer_frame_data),
        .record_data(buffer_record_data),
        .frame_groups(frame_groups)
    );

    // FRAGMENTS
    wire unused_spare = buffer_frame_data[80];
    wire        write_ready, write_enable, commit, abort, fifo_write_reset, lost_pulse;
    wire [11:0] write_space, fifo_words;
    wire [8:0]  write_offset, commit_words;
    wire [31:0] write_data;
    wire        timeout_pulse, jet_cap_pulse;

    fragment_builder builder (
        .clk(clk),
        .rst(rst),
        .build_ready(build_ready),
        .build_overflow(build_overflow),
        .build_slot(build_slot),
        .build_event_number(build_event_number),
        .build_bcn(build_bcn),
        .build_event_id(build_event_id),
        .build_orbit(build_orbit),
        .build_raw(build_raw),
        .build_jet_cap(build_jet_cap),
        .build_source_id(build_source_id),
        .build_run_number(build_run_number),
        .ecr_discard(ecr_discard),
        .fragment_commit(fragment_commit),
        .fragment_has_slot(fragment_has_slot),
        .build_type_ready(build_type_ready),
        .build_type(build_type),
        .build_type_timeout(build_type_timeout),
        .ttype_default(ttype_default),
        .geo_addr(geo_addr),
        .counter_clear(counter_clear),
        .read_frame(read_frame),
        .read_record(read_record),
        .read_slot(read_slot),
        .read_frame_word(read_frame_word),
        .read_record_word(read_record_word),
        .frame_data(buffer_frame_data[79:0]),
        .record_data(buffer_record_data),
        .frame_groups(frame_groups),
        .write_ready(write_ready),
        .write_space(write_space),
        .write_enable(write_enable),
        .write_offset(write_offset),
        .write_data(write_data),
        .commit(commit),
        .commit_words(commit_words),
        .abort(abort),
        .fragment_count(fragment_count),
        .ttype_timeout_count(ttype_timeout_count),
        .timeout_pulse(timeout_pulse),
        .jet_cap_pulse(jet_cap_pulse)
    );

    fragment_fifo fifo (
        .clk(clk),
        .rst(rst),
        .write_enable(write_enable),
        .write_offset(write_offset),
        .write_data(write_data),
        .commit(commit),
        .commit_words(commit_words),
        .abort(abort),
        .write_ready(write_ready),
        .write_space(write_space),
        .fifo_words(fifo_words),
        .write_reset(fifo_write_reset),
        .lost_pulse(lost_pulse),
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .frag_level(frag_level),
        .frag_read(frag_read),
        .frag_data(frag_data),
        .frag_sending(frag_sending),
        .frag_flush(frag_flush),
        .fragment_fifo_reset(fragment_fifo_reset)
    );

    // BUSY
    wire busy_pulse;

    busy_control busy_logic (
        .clk(clk),
        .rst(rst),
        .fifo_write_reset(fifo_write_reset),
        .events_pending(events_pending),
        .fifo_words(fifo_words),
        .l1id_valid(l1id_valid),
        .busy_events(busy_events),
        .busy_words_on(busy_words_on),
        .busy_words_off(busy_words_off),
        .counter_clear(counter_clear),
        .busy(busy),
        .event_flag(event_flag),
        .word_flag(word_flag),
        .busy_cycles(busy_cycles),
        .busy_pulse(busy_pulse)
    );

    // TIMING LINE PARITY
    // A bunch register, taken one proc cycle after its edge like the BCR flag.
    reg parity_capture, parity_last;

    always @(posedge clk) begin
        parity_capture <= parity_error;
        parity_last    <= parity_capture;
    end

    wire parity_pulse = parity_capture && !parity_last;

    // STICKY CAUSES
    // bit numbers of the STICKY register
    assign sticky_set = {5'd0, jet_cap_pulse, parity_pulse, lost_pulse, discard_pulse,
                         overflow_pulse, late_or_spare_pulse, timeout_pulse, busy_pulse, 4'd0};

endmodule
