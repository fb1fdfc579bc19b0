    wire        event_flag, word_flag, l1id_valid, frag_flush, fragment_fifo_reset;
    wire [31:0] l1id, accept_count, own_accept_count, own_accept_ignored, fragment_count;
    wire [31:0] overflow_count, ecr_discard_count, ttype_timeout_count, ttype_late_count;
    wire [31:0] ttype_spare_count, ttype_lost_count, busy_cycles;

    readout dut (
        .clk(clk_proc),
        .rst(rst_proc),
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .event_tick(event_tick),
        .frame_valid(frame_valid),
        .event_bcn(event_bcn),
        .accept_strobe(accept_strobe),
        .accept_bcn(accept_bcn),
        .ecr_strobe(ecr_strobe),
        .trigger_type_strobe(trigger_type_strobe),
        .trigger_type_data(trigger_type_data),
        .bunch_reset(bunch_reset),
        .parity_error(1'b0),
        .bunch_rst(rst_bunch),
        .link_word(link_word),
        .link_word_valid(link_word_valid),
        .record_tick(record_tick),
        .record_tick_valid(record_tick_valid),
        .event_row_good(event_row_good),
        .event_uncovered_count(event_uncovered_count),
        .event_seed_overflow(event_seed_overflow),
        .accept_latency(accept_latency),
        .ttype_timeout(ttype_timeout),
        .ttype_default(ttype_default),
        .busy_events(busy_events),
        .busy_words_on(busy_words_on),
        .busy_words_off(busy_words_off),
        .jet_cap(jet_cap),
        .readout_mode(readout_mode),
        .source_id(source_id),
        .run_number(run_number),
        .counter_clear(counter_clear),
        .geo_addr(geo_addr),
        .frag_level(frag_level),
        .frag_read(frag_read),
        .frag_data(frag_data),
        .frag_sending(frag_sending),
        .frag_flush(frag_flush),
        .fragment_fifo_reset(fragment_fifo_reset),
        .busy(busy),
        .event_flag(event_flag),
        .word_flag(word_flag),
        .l1id_valid(l1id_valid),
        .l1id(l1id),
        .accept_count(accept_count),
        .own_accept_count(own_accept_count),
        .own_accept_ignored(own_accept_ignored),
        .fragment_count(fragment_count),
        .overflow_count(overflow_count),
        .ecr_discard_count(ecr_discard_count),
        .ttype_timeout_count(ttype_timeout_count),
        .ttype_late_count(ttype_late_count),
        .ttype_spare_count(ttype_spare_count),
        .ttype_lost_count(ttype_lost_count),
        .busy_cycles(busy_cycles),
        .sticky_set(sticky_set)
    );

`define GRAY_META dut.fifo.fragment_write_gray_meta

// stage B of the ECR strobe, the cycle in which the ECR acts
`define ECR_ACTS dut.accepts.ecr_b

// the first word of a group landing on a full load register that the hold does not take
`define LOAD_OVERWRITE (dut.builder.frame_arrive[1] && dut.builder.frame_first[1] && \
                        dut.builder.load_full && !dut.builder.hold_load)

`define COUNTER_DUMP \
    $fdisplay(dump, "C accept_count %h", accept_count); \
    $fdisplay(dump, "C own_accept_count %h", own_accept_count); \
    $fdisplay(dump, "C own_accept_ignored %h", own_accept_ignored); \
    $fdisplay(dump, "C fragment_count %h", fragment_count); \
    $fdisplay(dump, "C overflow_count %h", overflow_count); \
    $fdisplay(dump, "C ecr_discard_count %h", ecr_discard_count); \
    $fdisplay(dump, "C ttype_timeout_count %h", ttype_timeout_count); \
    $fdisplay(dump, "C ttype_late_count %h", ttype_late_count); \
    $fdisplay(dump, "C ttype_spare_count %h", ttype_spare_count); \
    $fdisplay(dump, "C ttype_lost_count %h", ttype_lost_count); \
    $fdisplay(dump, "C l1id %h", l1id); \
    $fdisplay(dump, "C busy_cycles %h", busy_cycles);
