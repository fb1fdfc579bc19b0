`timescale 1ps / 1fs

// Register file testbench: register bus master, proc and bunch owners, flash and PHY models.
module tb_reg_file;

  localparam real ETH_PERIOD = 8000.0;
  localparam real PROC_PERIOD = 25000.0 / 3.0;
  localparam real BUNCH_PERIOD = 25000.0;
  localparam integer PROC_COUNTERS = 13;
  localparam integer BUNCH_COUNTERS = 5;
  localparam integer HISTORY = 512;
  localparam [5:0] GEO = 6'd45;
  localparam [4:0] PHY_ADDRESS = 5'd3;

  string  test_name;
  integer errors = 0;
  integer checks = 0;

  task automatic error(input string text);
    errors = errors + 1;
    $display("ERROR %s at %0.3f ns: %s", test_name, $realtime / 1000.0, text);
  endtask

  task automatic check(input bit condition, input string text);
    checks = checks + 1;
    if (!condition) error(text);
  endtask

  // CLOCKS
  // Proc and bunch come from one PLL and share their rising edges, eth runs apart.
  reg clk_eth = 1'b0;
  reg clk_proc = 1'b0;
  reg clk_bunch = 1'b0;

  real eth_half = ETH_PERIOD / 2.0;     // a test may stretch it to let the phase drift

  initial begin
    #(3100);
    forever #(eth_half) clk_eth = ~clk_eth;
  end

  initial begin : proc_clock
    integer n;
    for (n = 0; ; n = n + 1) begin
      #(n * PROC_PERIOD / 2.0 - $realtime + 20000.0);
      clk_proc = n % 2 == 0;
      if (n % 6 == 0) clk_bunch = 1'b1;
      if (n % 6 == 3) clk_bunch = 1'b0;
    end
  end

  // RESETS
  reg eth_reset_request = 1'b1;
  reg proc_reset_request = 1'b1;
  reg bunch_reset_request = 1'b1;
  reg main_lock = 1'b1;
  reg [3:0] group_reset = 4'd0;
  reg eth_rx_reset = 1'b0;
  reg fragment_fifo_reset = 1'b0;
  wire rst_eth, rst_proc, rst_bunch;

  reset_sync #(.STAGES(3)) eth_sync   (.clk(clk_eth),   .arst(eth_reset_request),   .rst(rst_eth));
  reset_sync #(.STAGES(3)) proc_sync  (.clk(clk_proc),  .arst(proc_reset_request),  .rst(rst_proc));
  reset_sync #(.STAGES(3)) bunch_sync (.clk(clk_bunch), .arst(bunch_reset_request), .rst(rst_bunch));

  // REGISTER BUS
  reg         reg_request = 1'b0;
  reg  [7:0]  reg_opcode = 8'd0;
  reg  [31:0] reg_address = 32'd0;
  reg  [31:0] reg_mask = 32'd0;
  reg  [31:0] reg_write_data = 32'd0;
  reg         reg_last = 1'b0;
  wire        reg_done;
  wire [7:0]  reg_status;
  wire [31:0] reg_read_data;

  // ETHERNET PORT SIDE
  wire [47:0] mac_address, readout_mac;
  wire [31:0] ip_address, readout_ip;
  wire [15:0] readout_port;
  reg count_rx_frame = 1'b0, count_rx_error = 1'b0, count_rx_drop = 1'b0;
  reg count_request_drop = 1'b0, count_datagram_sent = 1'b0;
  wire [7:0] reset_hold;

  // PINS
  wire phy_reset_n, phy_mdc, phy_mdio_out, phy_mdio_oe, phy_mdio_in;
  wire flash_cs_n, flash_mosi, flash_miso;
  wire reconfig_n;

  // PROC SETTINGS
  reg  [6:0]  event_tick = 7'd0;
  wire [5:0]  geo_addr_proc;
  wire [11:0] seed_threshold;
  wire [4:0]  frame_phase;
  wire [19:0] link_enable;
  wire [8:0]  accept_latency;
  wire [15:0] ttype_timeout;
  wire [7:0]  ttype_default;
  wire [4:0]  busy_events;
  wire [11:0] busy_words_on;
  wire [11:0] busy_words_off;
  wire [3:0]  jet_cap;
  wire [1:0]  readout_mode;
  wire [31:0] source_id;
  wire [31:0] run_number;
  wire        counter_clear;
  wire [11:0] bcr_value;
  wire        timing_counter_clear;

  // PROC STATUS
  reg  [19:0] link_locked = 20'h5A5A5;
  reg  [31:0] l1id = 32'd0;
  reg  [31:0] proc_count [0:PROC_COUNTERS-1];
  reg  [15:0] bunch_count [0:BUNCH_COUNTERS-1];
  reg         frames_aligned = 1'b0, l1id_valid = 1'b0, busy = 1'b1;
  reg         busy_event_flag = 1'b0, busy_word_flag = 1'b0;
  reg  [16:0] sticky_set = 17'd0;
  reg  [19:0] row_errors_set = 20'd0;

  reg_file dut (
    .clk_eth(clk_eth), .rst_eth(rst_eth), .clk_proc(clk_proc), .rst_proc(rst_proc),
    .clk_bunch(clk_bunch), .rst_bunch(rst_bunch),
    .reg_request(reg_request), .reg_opcode(reg_opcode), .reg_address(reg_address),
    .reg_mask(reg_mask), .reg_write_data(reg_write_data), .reg_last(reg_last),
    .reg_done(reg_done), .reg_status(reg_status), .reg_read_data(reg_read_data),
    .mac_address(mac_address), .ip_address(ip_address), .readout_mac(readout_mac),
    .readout_ip(readout_ip), .readout_port(readout_port),
    .count_rx_frame(count_rx_frame), .count_rx_error(count_rx_error),
    .count_rx_drop(count_rx_drop), .count_request_drop(count_request_drop),
    .count_datagram_sent(count_datagram_sent), .fragment_fifo_reset(fragment_fifo_reset),
    .main_lock(main_lock), .group_reset(group_reset), .eth_rx_reset(eth_rx_reset),
    .reset_hold(reset_hold),
    .geo_addr(GEO), .phy_reset_n(phy_reset_n), .phy_mdc(phy_mdc), .phy_mdio_out(phy_mdio_out),
    .phy_mdio_oe(phy_mdio_oe), .phy_mdio_in(phy_mdio_in), .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi), .flash_miso(flash_miso), .reconfig_n(reconfig_n),
    .event_tick(event_tick), .geo_addr_proc(geo_addr_proc), .seed_threshold(seed_threshold),
    .frame_phase(frame_phase), .link_enable(link_enable), .accept_latency(accept_latency),
    .ttype_timeout(ttype_timeout), .ttype_default(ttype_default), .busy_events(busy_events),
    .busy_words_on(busy_words_on), .busy_words_off(busy_words_off), .jet_cap(jet_cap),
    .readout_mode(readout_mode), .source_id(source_id), .run_number(run_number),
    .counter_clear(counter_clear),
    .link_locked(link_locked), .l1id(l1id),
    .event_count(proc_count[0]), .accept_count(proc_count[1]), .own_accept_count(proc_count[2]),
    .own_accept_ignored(proc_count[3]), .fragment_count(proc_count[4]),
    .overflow_count(proc_count[5]), .ecr_discard_count(proc_count[6]),
    .ttype_timeout_count(proc_count[7]), .ttype_late_count(proc_count[8]),
    .ttype_spare_count(proc_count[9]), .ttype_lost_count(proc_count[10]),
    .row_fail_count(proc_count[11]), .busy_cycles(proc_count[12]),
    .bcr_count(bunch_count[0]), .ecr_count(bunch_count[1]), .ttype_count(bunch_count[2]),
    .reserved_count(bunch_count[3]), .parity_error_count(bunch_count[4]),
    .frames_aligned(frames_aligned), .l1id_valid(l1id_valid), .busy(busy),
    .busy_event_flag(busy_event_flag), .busy_word_flag(busy_word_flag),
    .sticky_set(sticky_set), .row_errors_set(row_errors_set),
    .bcr_value(bcr_value), .timing_counter_clear(timing_counter_clear)
  );

  // FLASH AND PHY MODELS
  // The SPI clock leaves through USRMCLK, which has no pin port, so it is read inside the
  // design.
  wire flash_clock = dut.flash.spi_clock.MCLK;

  spi_flash flash (.sck(flash_clock), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  mdio_phy #(.ADDRESS(PHY_ADDRESS)) phy (.mdc(phy_mdc), .mdio_out(phy_mdio_out),
                                         .mdio_oe(phy_mdio_oe), .mdio_in(phy_mdio_in));

  // EVENT PHASE
  always @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) event_tick <= 7'd0;
    else event_tick <= event_tick == 7'd71 ? 7'd0 : event_tick + 7'd1;

  // PROC AND BUNCH COUNTERS
  // Counter k steps every k + 1 cycles from a large start, so that a count from before a
  // clear or reset cannot pass for a later one. A history of the proc cycle number since the
  // last clear lets a read be matched against the snapshots of the last microsecond.
  integer proc_cycles = 0;            // since the last clear or reset
  integer proc_epoch = 0;
  integer proc_clears = 0;
  integer bunch_cycles = 0;
  integer bunch_epoch = 0;
  integer bunch_clears = 0;
  real    history_time [0:HISTORY-1];
  integer history_cycles [0:HISTORY-1];
  integer history_epoch [0:HISTORY-1];
  integer history_fill = 0;
  real    bunch_history_time [0:HISTORY-1];
  integer bunch_history_cycles [0:HISTORY-1];
  integer bunch_history_epoch [0:HISTORY-1];
  integer bunch_history_fill = 0;
  real    last_clear_time = 0.0;

  function automatic [31:0] proc_value(input integer k, input integer cycles, input integer epoch);
    proc_value = (epoch == 0 ? 32'h4000_0000 + 32'h0100_0000 * k : 32'd0) + cycles / (k + 1);
  endfunction

  function automatic [15:0] bunch_value(input integer k, input integer cycles, input integer epoch);
    bunch_value = (epoch == 0 ? 16'h4000 + 16'h0100 * k : 16'd0) + cycles / (k + 1);
  endfunction

  // The owners keep their counts through the reset at the start of the run, so that the
  // counts before the first clear are large.
  bit owners_running = 1'b0;
  bit ignore_clear = 1'b0;   // +ignore_clear keeps the proc counts through a clear

  // A test can hold one proc counter at a value of its own, which a clear or reset sets to 0.
  integer quiet_counter = -1;
  integer quiet_value = 0;

  always @(posedge clk_eth) if (!rst_proc && !rst_bunch) owners_running = 1'b1;

  always @(posedge clk_proc) begin : proc_owner
    integer k;
    if (rst_proc && !owners_running) begin
      proc_cycles = proc_cycles + 1;
    end else if (rst_proc || counter_clear && !ignore_clear) begin
      if (counter_clear && !rst_proc) begin
        proc_clears = proc_clears + 1;
        last_clear_time = $realtime;
      end
      proc_cycles = 0;
      proc_epoch = proc_epoch + 1;
    end else begin
      proc_cycles = proc_cycles + 1;
    end
    for (k = 0; k < PROC_COUNTERS; k = k + 1) proc_count[k] <= proc_value(k, proc_cycles, proc_epoch);
    if (rst_proc || counter_clear && !ignore_clear) quiet_value = 0;
    if (quiet_counter >= 0) proc_count[quiet_counter] <= quiet_value;
    l1id <= rst_proc ? 32'd0 : l1id + 32'd1;
    history_time[history_fill % HISTORY] = $realtime;
    history_cycles[history_fill % HISTORY] = proc_cycles;
    history_epoch[history_fill % HISTORY] = proc_epoch;
    history_fill = history_fill + 1;
  end

  always @(posedge clk_bunch) begin : bunch_owner
    integer k;
    if (rst_bunch && !owners_running) begin
      bunch_cycles = bunch_cycles + 1;
    end else if (rst_bunch || timing_counter_clear) begin
      if (timing_counter_clear && !rst_bunch) bunch_clears = bunch_clears + 1;
      bunch_cycles = 0;
      bunch_epoch = bunch_epoch + 1;
    end else begin
      bunch_cycles = bunch_cycles + 1;
    end
    for (k = 0; k < BUNCH_COUNTERS; k = k + 1) bunch_count[k] <= bunch_value(k, bunch_cycles, bunch_epoch);
    bunch_history_time[bunch_history_fill % HISTORY] = $realtime;
    bunch_history_cycles[bunch_history_fill % HISTORY] = bunch_cycles;
    bunch_history_epoch[bunch_history_fill % HISTORY] = bunch_epoch;
    bunch_history_fill = bunch_history_fill + 1;
  end

  initial begin : counter_start
    integer k;
    for (k = 0; k < PROC_COUNTERS; k = k + 1) proc_count[k] = proc_value(k, 0, 0);
    for (k = 0; k < BUNCH_COUNTERS; k = k + 1) bunch_count[k] = bunch_value(k, 0, 0);
  end

  // A counter read is good when some owner cycle between the limit and now held its value. The
  // value is registered one cycle after the history entry, hence the one-cycle slack.
  function automatic bit proc_value_seen(input integer k, input [31:0] value, input real oldest);
    integer n;
    proc_value_seen = 1'b0;
    for (n = history_fill - 1; n >= 0 && n > history_fill - HISTORY; n = n - 1)
      if (history_time[n % HISTORY] >= oldest - PROC_PERIOD
          && proc_value(k, history_cycles[n % HISTORY], history_epoch[n % HISTORY]) == value)
        proc_value_seen = 1'b1;
  endfunction

  function automatic bit bunch_value_seen(input integer k, input [15:0] value, input real oldest);
    integer n;
    bunch_value_seen = 1'b0;
    for (n = bunch_history_fill - 1; n >= 0 && n > bunch_history_fill - HISTORY; n = n - 1)
      if (bunch_history_time[n % HISTORY] >= oldest - BUNCH_PERIOD
          && bunch_value(k, bunch_history_cycles[n % HISTORY], bunch_history_epoch[n % HISTORY]) == value)
        bunch_value_seen = 1'b1;
  endfunction

  // SETTINGS MONITOR
  // Every change of a proc setting must appear in a cycle with event_tick 0.
  wire [174:0] settings = {geo_addr_proc, seed_threshold, frame_phase, link_enable, accept_latency,
                           ttype_timeout, ttype_default, busy_events, busy_words_on, busy_words_off,
                           jet_cap, readout_mode, source_id, run_number};
  reg  [174:0] settings_before;
  reg  [6:0]   applying_tick = 7'd0;   // 1 with +wrong_tick, to see the monitor fail
  reg          proc_was_reset = 1'b1;
  integer      settings_changes = 0;
  real         settings_changed_at = 0.0;
  integer      early_changes = 0;

  always @(posedge clk_proc) begin
    if (!rst_proc && !proc_was_reset && settings !== settings_before) begin
      settings_changes = settings_changes + 1;
      settings_changed_at = $realtime;
      if (event_tick != applying_tick) begin
        early_changes = early_changes + 1;
        error($sformatf("proc settings changed in a cycle with event_tick %0d", event_tick));
      end
    end
    settings_before = settings;
    proc_was_reset = rst_proc;
  end

  // REGISTER BUS MASTER
  integer bus_cycles;

  task automatic bus(input [7:0] opcode, input [31:0] address, input [31:0] mask,
                     input [31:0] data, input bit last, output [7:0] status, output [31:0] value);
    @(posedge clk_eth);
    #1;
    reg_request = 1'b1;
    reg_opcode = opcode;
    reg_address = address;
    reg_mask = mask;
    reg_write_data = data;
    reg_last = last;
    bus_cycles = 0;
    forever begin
      @(posedge clk_eth);
      bus_cycles = bus_cycles + 1;
      if (reg_done) break;
      if (bus_cycles > 2000000) begin
        error($sformatf("no reg_done for %02h at %03h", opcode, address));
        break;
      end
    end
    status = reg_status;
    value = reg_read_data;
    #1;
    reg_request = 1'b0;
    reg_last = 1'b0;
    if (status != 0 && value != 0)
      error($sformatf("status %0d with value %08h for %02h at %03h", status, value, opcode, address));
  endtask

  task automatic read(input [31:0] address, output [7:0] status, output [31:0] value);
    bus(8'h01, address, 32'd0, 32'd0, 1'b1, status, value);
  endtask

  task automatic write(input [31:0] address, input [31:0] data, output [7:0] status,
                       output [31:0] value);
    bus(8'h02, address, 32'd0, data, 1'b1, status, value);
  endtask

  task automatic expect_read(input [31:0] address, input [7:0] status, input [31:0] value,
                             input string what);
    logic [7:0] got_status;
    logic [31:0] got;
    read(address, got_status, got);
    check(got_status == status && got == value,
          $sformatf("%s: read of %03h gave status %0d value %08h, expected %0d %08h", what, address,
                    got_status, got, status, value));
  endtask

  task automatic expect_write(input [31:0] address, input [31:0] data, input [7:0] status,
                              input [31:0] value, input string what);
    logic [7:0] got_status;
    logic [31:0] got;
    write(address, data, got_status, got);
    check(got_status == status && got == value,
          $sformatf("%s: write of %08h to %03h gave status %0d value %08h, expected %0d %08h", what,
                    data, address, got_status, got, status, value));
  endtask

  task automatic settle(input integer cycles);
    repeat (cycles) @(posedge clk_eth);
  endtask

  // ETH COUNT PULSES
  integer pulses [0:4];

  initial begin : pulse_init
    integer k;
    for (k = 0; k < 5; k = k + 1) pulses[k] = 0;
  end

  task automatic pulse(input integer which, input integer count);
    repeat (count) begin
      @(posedge clk_eth);
      #1;
      case (which)
        0: count_rx_frame = 1'b1;
        1: count_rx_error = 1'b1;
        2: count_rx_drop = 1'b1;
        3: count_request_drop = 1'b1;
        default: count_datagram_sent = 1'b1;
      endcase
      pulses[which] = pulses[which] + 1;
      @(posedge clk_eth);
      #1;
      {count_rx_frame, count_rx_error, count_rx_drop, count_request_drop, count_datagram_sent} = 5'd0;
    end
  endtask

  // TESTS
  `include "control_tests.svh"

  // RUN
  initial begin
    real limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_values";
    // Two PHY resets after the eth hold take 34 ms.
    if (!$value$plusargs("limit_us=%f", limit)) limit = test_name == "phy_reset_again" ? 40000.0 : 30000.0;
    if ($test$plusargs("wrong_tick")) applying_tick = 7'd1;
    ignore_clear = $test$plusargs("ignore_clear");
    fork
      begin
        #(limit * 1.0e6);
        error($sformatf("time-out after %0.0f us", limit));
        finish();
      end
    join_none
    #(200000);
    bunch_reset_request = 1'b0;
    proc_reset_request = 1'b0;
    eth_reset_request = 1'b0;
    wait (!rst_eth && !rst_proc && !rst_bunch);
    settle(20);
    run_test(test_name);
    settle(100);
    finish();
  end

  task automatic finish();
    $display("checks: %0d, testbench errors %0d, flash model errors %0d, PHY model errors %0d",
             checks, errors, flash.error_count, phy.error_count);
    if (errors == 0 && flash.error_count == 0 && phy.error_count == 0 && checks > 0)
      $display("TEST PASSED");
    else
      $display("TEST FAILED");
    $finish;
  endtask

endmodule
