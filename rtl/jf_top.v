// Jet finder board top level: pins, clocks, resets, the main path, readout and control.
module jf_top #(
    parameter [20:0] PHY_RESET_CYCLES = 21'd1250000,    // 10 ms
    parameter [16:0] PHY_RESET_WAIT   = 17'd125000      // 1 ms
) (
    // TIMING
    input  wire        bunch_clk_p,
    input  wire        ttc_data_p,

    // TOWER LINKS
    input  wire [19:0] rx_data_p,
    input  wire [3:0]  rx_clk_p,

    // OUTPUT LANES
    output wire [9:0]  tx_data_p,
    output wire [1:0]  tx_clk_p,
    output wire        busy_p,

    // ETHERNET
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    input  wire [5:0]  geo_addr,
    input  wire        osc_25m,

    // CONFIGURATION FLASH
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        reconfig_n
);

    // CLOCKS
    wire       clk_bunch, clk_proc, clk_read, clk_eth;
    wire [1:0] tx_eclk;
    wire       main_lock, eth_lock;

    jf_clocks clocks (
        .bunch_clk_in(bunch_clk_p),
        .osc_in(osc_25m),
        .main_pll_rst(1'b0),
        .tx_eclk_stop(1'b0),
        .clk_bunch(clk_bunch),
        .clk_proc(clk_proc),
        .clk_read(clk_read),
        .tx_eclk(tx_eclk),
        .main_lock(main_lock),
        .clk_eth(clk_eth),
        .eth_lock(eth_lock)
    );

    // RESETS
    // reset_hold is the RESET register, one bit per domain, and asserts a domain's reset
    // asynchronously like the PLL lock.
    wire       rst_bunch, rst_proc, rst_eth;
    wire [7:0] reset_hold;

    reset_sync #(.STAGES(3)) bunch_reset (.clk(clk_bunch), .arst(~main_lock | reset_hold[0]), .rst(rst_bunch));
    reset_sync #(.STAGES(3)) proc_reset  (.clk(clk_proc),  .arst(~main_lock | reset_hold[1]), .rst(rst_proc));
    reset_sync #(.STAGES(3)) eth_reset   (.clk(clk_eth),   .arst(~eth_lock),                  .rst(rst_eth));

    // SETTINGS
    wire [11:0] seed_threshold, bcr_value, busy_words_on, busy_words_off;
    wire [4:0]  frame_phase, busy_events;
    wire [19:0] link_enable;
    wire [8:0]  accept_latency;
    wire [15:0] ttype_timeout;
    wire [7:0]  ttype_default;
    wire [3:0]  jet_cap;
    wire [1:0]  readout_mode;
    wire [31:0] source_id, run_number;
    wire [5:0]  geo_addr_proc;
    wire        counter_clear, timing_counter_clear;

    // TIMING LINE
    wire        crossing_toggle, bunch_reset_seen, parity_error;
    wire [11:0] bunch_count;
    wire        accept, event_counter_reset, trigger_type_valid;
    wire [11:0] accept_bunch;
    wire [7:0]  trigger_type;
    wire [15:0] bcr_count, ecr_count, trigger_type_count, reserved_count, parity_error_count;

    timing_rx timing (
        .clk(clk_bunch),
        .rst(rst_bunch),
        .ttc_data_p(ttc_data_p),
        .bcr_value(bcr_value),
        .counter_clear(timing_counter_clear),
        .crossing_toggle(crossing_toggle),
        .bunch_count(bunch_count),
        .bunch_reset(bunch_reset_seen),
        .accept(accept),
        .accept_bunch(accept_bunch),
        .event_counter_reset(event_counter_reset),
        .trigger_type_valid(trigger_type_valid),
        .trigger_type(trigger_type),
        .parity_error(parity_error),
        .bcr_count(bcr_count),
        .ecr_count(ecr_count),
        .trigger_type_count(trigger_type_count),
        .reserved_count(reserved_count),
        .parity_error_count(parity_error_count)
    );

    // EVENT SCHEDULE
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
        .frame_phase(frame_phase),
        .crossing_toggle(crossing_toggle),
        .bunch_count(bunch_count),
        .bunch_reset(bunch_reset_seen),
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

    // RECEIVE GROUPS
    wire [119:0] fifo_data;
    wire [19:0]  fifo_valid, fifo_read;
    wire [3:0]   group_down;                 // clock watchdog
    wire [3:0]   group_reset;                // any cause, for STATUS

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : receive
            rx_group #(.GROUP(group)) links (
                .rx_clk_p(rx_clk_p[group]),
                .rx_data_p(rx_data_p[5*group +: 5]),
                .rx_reset_in(rst_proc | reset_hold[2 + group]),
                .proc_clk(clk_proc),
                .proc_rst(rst_proc),
                .fifo_read(fifo_read[5*group +: 5]),
                .fifo_data(fifo_data[30*group +: 30]),
                .fifo_valid(fifo_valid[5*group +: 5]),
                .group_down(group_down[group])
            );

            assign group_reset[group] = rst_proc | reset_hold[2 + group] | group_down[group];
        end
    endgenerate

    // LINK ALIGNMENT
    wire [159:0] column_et;
    wire         column_valid;
    wire [4:0]   column_phi;
    wire [19:0]  row_zeroed, row_good, row_late_fail;
    wire [79:0]  link_word;
    wire         link_word_valid;

    link_align align (
        .clk(clk_proc),
        .rst(rst_proc),
        .event_tick(event_tick),
        .frame_valid(frame_valid),
        .bunch_bits(event_bcn[4:0]),
        .link_enable(link_enable),
        .fifo_data(fifo_data),
        .fifo_valid(fifo_valid),
        .fifo_read(fifo_read),
        .column_et(column_et),
        .column_valid(column_valid),
        .column_phi(column_phi),
        .row_zeroed(row_zeroed),
        .row_good(row_good),
        .row_late_fail(row_late_fail),
        .link_word(link_word),
        .link_word_valid(link_word_valid)
    );

    // SEED FINDER
    wire [11:0] seed_valid;
    wire [59:0] seed_eta, seed_phi;
    wire        seed_overflow, seeds_ready;

    seed_finder seeds (
        .clk(clk_proc),
        .rst(rst_proc),
        .event_tick(event_tick),
        .frame_valid(frame_valid),
        .column_et(column_et),
        .column_valid(column_valid),
        .column_phi(column_phi),
        .row_late_fail(row_late_fail),
        .seed_threshold(seed_threshold),
        .seed_valid(seed_valid),
        .seed_eta(seed_eta),
        .seed_phi(seed_phi),
        .seed_overflow(seed_overflow),
        .seeds_ready(seeds_ready)
    );

    // TOWER STORE AND GATHER
    wire [11:0]   jet_valid, jet_saturated;
    wire [179:0]  jet_sum;
    wire [59:0]   jet_eta, jet_phi;
    wire [9:0]    uncovered_count;
    wire [17:0]   uncovered_sum_next;
    wire          jets_ready, count_ready, uncovered_sum_load;

    gather disc (
        .clk(clk_proc),
        .read_clk(clk_read),
        .rst(rst_proc),
        .column_et(column_et),
        .column_valid(column_valid),
        .column_phi(column_phi),
        .row_good(row_good),
        .seeds_ready(seeds_ready),
        .seed_valid(seed_valid),
        .seed_eta(seed_eta),
        .seed_phi(seed_phi),
        .jets_ready(jets_ready),
        .jet_valid(jet_valid),
        .jet_sum(jet_sum),
        .jet_saturated(jet_saturated),
        .jet_eta(jet_eta),
        .jet_phi(jet_phi),
        .count_ready(count_ready),
        .uncovered_count(uncovered_count),
        .uncovered_sum_load(uncovered_sum_load),
        .uncovered_sum_next(uncovered_sum_next)
    );

    // JET OUTPUT
    wire [39:0] record_tick;
    wire        record_tick_valid;
    wire [13:0] density;
    wire [19:0] event_row_good;
    wire [9:0]  event_uncovered_count;
    wire        event_seed_overflow;
    wire        busy;

    jet_output output_record (
        .clk(clk_proc),
        .rst(rst_proc),
        .tx_eclk(tx_eclk),
        .event_tick(event_tick),
        .frame_valid(frame_valid),
        .event_bcn(event_bcn),
        .event_sequence(event_sequence),
        .busy_level(busy),
        .row_good(row_good),
        .seed_overflow(seed_overflow),
        .jets_ready(jets_ready),
        .jet_valid(jet_valid),
        .jet_sum(jet_sum),
        .jet_saturated(jet_saturated),
        .jet_eta(jet_eta),
        .jet_phi(jet_phi),
        .uncovered_count(uncovered_count),
        .uncovered_sum_load(uncovered_sum_load),
        .uncovered_sum_next(uncovered_sum_next),
        .tx_data(tx_data_p),
        .tx_clk(tx_clk_p),
        .record_tick(record_tick),
        .record_tick_valid(record_tick_valid),
        .density(density),
        .event_row_good(event_row_good),
        .event_uncovered_count(event_uncovered_count),
        .event_seed_overflow(event_seed_overflow)
    );

    // EVENT STATUS
    wire [19:0] link_locked, row_errors_set;
    wire [3:0]  group_lost_set;
    wire [31:0] event_count, row_fail_count;

    event_status status (
        .clk(clk_proc),
        .rst(rst_proc),
        .event_tick(event_tick),
        .frame_valid(frame_valid),
        .row_good(row_good),
        .fifo_data(fifo_data),
        .fifo_valid(fifo_valid),
        .group_down(group_down),
        .counter_clear(counter_clear),
        .link_locked(link_locked),
        .row_errors_set(row_errors_set),
        .group_lost_set(group_lost_set),
        .event_count(event_count),
        .row_fail_count(row_fail_count)
    );

    // READOUT
    wire [11:0] frag_level;
    wire [31:0] frag_data;
    wire        frag_read, frag_sending, frag_flush, fragment_fifo_reset;
    wire        busy_event_flag, busy_word_flag, l1id_valid;
    wire [31:0] l1id, accept_count, own_accept_count, own_accept_ignored, fragment_count;
    wire [31:0] overflow_count, ecr_discard_count, ttype_timeout_count, ttype_late_count;
    wire [31:0] ttype_spare_count, ttype_lost_count, busy_cycles;
    wire [16:0] readout_sticky_set;

    readout accept_pipeline (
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
        .bunch_reset(bunch_reset_seen),
        .parity_error(parity_error),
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
        .geo_addr(geo_addr_proc),
        .frag_level(frag_level),
        .frag_read(frag_read),
        .frag_data(frag_data),
        .frag_sending(frag_sending),
        .frag_flush(frag_flush),
        .fragment_fifo_reset(fragment_fifo_reset),
        .busy(busy),
        .event_flag(busy_event_flag),
        .word_flag(busy_word_flag),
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
        .sticky_set(readout_sticky_set)
    );

    assign busy_p = busy;

    // STICKY CAUSES IN PROC
    wire [16:0] sticky_set = readout_sticky_set | {1'b0, group_lost_set, 12'd0};

    // REGISTER FILE
    wire        reg_request, reg_last, reg_done;
    wire [7:0]  reg_opcode, reg_status;
    wire [31:0] reg_address, reg_mask, reg_write_data, reg_read_data;
    wire [47:0] mac_address, readout_mac;
    wire [31:0] ip_address, readout_ip;
    wire [15:0] readout_port;
    wire        count_rx_frame, count_rx_error, count_rx_drop, count_request_drop, count_datagram_sent;
    wire        eth_rx_reset;
    wire        phy_mdio_out, phy_mdio_oe;

    reg_file #(
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .PHY_RESET_WAIT  (PHY_RESET_WAIT)
    ) registers (
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .clk_proc(clk_proc),
        .rst_proc(rst_proc),
        .clk_bunch(clk_bunch),
        .rst_bunch(rst_bunch),
        .reg_request(reg_request),
        .reg_opcode(reg_opcode),
        .reg_address(reg_address),
        .reg_mask(reg_mask),
        .reg_write_data(reg_write_data),
        .reg_last(reg_last),
        .reg_done(reg_done),
        .reg_status(reg_status),
        .reg_read_data(reg_read_data),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .readout_mac(readout_mac),
        .readout_ip(readout_ip),
        .readout_port(readout_port),
        .count_rx_frame(count_rx_frame),
        .count_rx_error(count_rx_error),
        .count_rx_drop(count_rx_drop),
        .count_request_drop(count_request_drop),
        .count_datagram_sent(count_datagram_sent),
        .fragment_fifo_reset(fragment_fifo_reset),
        .main_lock(main_lock),
        .group_reset(group_reset),
        .eth_rx_reset(eth_rx_reset),
        .reset_hold(reset_hold),
        .geo_addr(geo_addr),
        .phy_reset_n(phy_reset_n),
        .phy_mdc(phy_mdc),
        .phy_mdio_out(phy_mdio_out),
        .phy_mdio_oe(phy_mdio_oe),
        .phy_mdio_in(phy_mdio),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .reconfig_n(reconfig_n),
        .event_tick(event_tick),
        .geo_addr_proc(geo_addr_proc),
        .seed_threshold(seed_threshold),
        .frame_phase(frame_phase),
        .link_enable(link_enable),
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
        .link_locked(link_locked),
        .l1id(l1id),
        .event_count(event_count),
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
        .row_fail_count(row_fail_count),
        .busy_cycles(busy_cycles),
        .bcr_count(bcr_count),
        .ecr_count(ecr_count),
        .ttype_count(trigger_type_count),
        .reserved_count(reserved_count),
        .parity_error_count(parity_error_count),
        .frames_aligned(frame_valid),
        .l1id_valid(l1id_valid),
        .busy(busy),
        .busy_event_flag(busy_event_flag),
        .busy_word_flag(busy_word_flag),
        .sticky_set(sticky_set),
        .row_errors_set(row_errors_set),
        .bcr_value(bcr_value),
        .timing_counter_clear(timing_counter_clear)
    );

    // MANAGEMENT PIN
    assign phy_mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

    // ETHERNET
    eth_port ethernet (
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rx_hold(reset_hold[6]),
        .rx_in_reset(eth_rx_reset),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .readout_mac(readout_mac),
        .readout_ip(readout_ip),
        .readout_port(readout_port),
        .reg_request(reg_request),
        .reg_opcode(reg_opcode),
        .reg_address(reg_address),
        .reg_mask(reg_mask),
        .reg_write_data(reg_write_data),
        .reg_last(reg_last),
        .reg_done(reg_done),
        .reg_status(reg_status),
        .reg_read_data(reg_read_data),
        .frag_level(frag_level),
        .frag_read(frag_read),
        .frag_data(frag_data),
        .frag_sending(frag_sending),
        .frag_flush(frag_flush),
        .count_rx_frame(count_rx_frame),
        .count_rx_error(count_rx_error),
        .count_rx_drop(count_rx_drop),
        .count_request_drop(count_request_drop),
        .count_datagram_sent(count_datagram_sent)
    );

endmodule
