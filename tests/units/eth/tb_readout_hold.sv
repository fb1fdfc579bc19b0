`timescale 1ps / 1fs

module tb_readout_hold;

  localparam real PROC_PERIOD = 8333.333;
  localparam real ETH_PERIOD = 8000.0;
  localparam integer MAX_WORDS = 512;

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

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg clk_eth = 1'b0;
  always #(PROC_PERIOD / 2.0) clk = ~clk;
  always #(ETH_PERIOD / 2.0) clk_eth = ~clk_eth;

  reg  proc_reset_request = 1'b1;
  reg  eth_reset_request = 1'b1;
  wire rst, rst_eth;
  reset_sync #(.STAGES(3)) proc_reset (.clk(clk), .arst(proc_reset_request), .rst(rst));
  reset_sync #(.STAGES(3)) eth_reset (.clk(clk_eth), .arst(eth_reset_request), .rst(rst_eth));

  // FRAGMENT FIFO
  reg         write_enable = 1'b0;
  reg  [8:0]  write_offset = 9'd0;
  reg  [31:0] write_data = 32'd0;
  reg         commit = 1'b0;
  reg  [8:0]  commit_words = 9'd0;
  wire        write_ready, write_reset, lost_pulse, fragment_fifo_reset;
  wire [11:0] write_space, fifo_words, frag_level;
  wire        frag_read, frag_sending, frag_flush;
  wire [31:0] frag_data;

  fragment_fifo fifo (
    .clk                (clk),
    .rst                (rst),
    .write_enable       (write_enable),
    .write_offset       (write_offset),
    .write_data         (write_data),
    .commit             (commit),
    .commit_words       (commit_words),
    .abort              (1'b0),
    .write_ready        (write_ready),
    .write_space        (write_space),
    .fifo_words         (fifo_words),
    .write_reset        (write_reset),
    .lost_pulse         (lost_pulse),
    .clk_eth            (clk_eth),
    .rst_eth            (rst_eth),
    .frag_level         (frag_level),
    .frag_read          (frag_read),
    .frag_data          (frag_data),
    .frag_sending       (frag_sending),
`ifndef WITHOUT_FRAG_FLUSH
    .frag_flush         (frag_flush),
`endif
    .fragment_fifo_reset(fragment_fifo_reset)
  );

  // PORT AND HOST
  wire       rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire [3:0] rgmii_txd, rgmii_rxd;
  wire        readout_valid, readout_first, readout_last;
  wire [31:0] readout_word;

  rgmii_host host (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .phy_reset_n  (1'b1),
    .readout_valid(readout_valid),
    .readout_word (readout_word),
    .readout_first(readout_first),
    .readout_last (readout_last)
  );

  reg  [47:0] mac_address = 48'h02_4A_46_00_00_3F;
  reg  [31:0] ip_address = 32'hC0A8_01A3;
  reg  [47:0] readout_mac = 48'h02_00_00_00_00_20;
  reg  [31:0] readout_ip = 32'hC0A8_0114;
  reg  [15:0] readout_port = 16'd50100;

  wire        rx_in_reset, reg_request, reg_last;
  wire [7:0]  reg_opcode;
  wire [31:0] reg_address, reg_mask, reg_write_data;
  wire        count_rx_frame, count_rx_error, count_rx_drop, count_request_drop, count_datagram_sent;

  eth_port dut (
    .clk_eth            (clk_eth),
    .rst_eth            (rst_eth),
    .rgmii_txc          (rgmii_txc),
    .rgmii_txd          (rgmii_txd),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rx_hold            (1'b0),
    .rx_in_reset        (rx_in_reset),
    .mac_address        (mac_address),
    .ip_address         (ip_address),
    .readout_mac        (readout_mac),
    .readout_ip         (readout_ip),
    .readout_port       (readout_port),
    .reg_request        (reg_request),
    .reg_opcode         (reg_opcode),
    .reg_address        (reg_address),
    .reg_mask           (reg_mask),
    .reg_write_data     (reg_write_data),
    .reg_last           (reg_last),
    .reg_done           (1'b0),
    .reg_status         (8'd0),
    .reg_read_data      (32'd0),
    .frag_level         (frag_level),
    .frag_read          (frag_read),
    .frag_data          (frag_data),
    .frag_sending       (frag_sending),
`ifndef WITHOUT_FRAG_FLUSH
    .frag_flush         (frag_flush),
`endif
    .count_rx_frame     (count_rx_frame),
    .count_rx_error     (count_rx_error),
    .count_rx_drop      (count_rx_drop),
    .count_request_drop (count_request_drop),
    .count_datagram_sent(count_datagram_sent)
  );

  // Taken from inside the design only to time the write of READOUT_PORT.
  real readout_request_time = -1.0;
  always @(posedge dut.core.readout.tx_request) readout_request_time = $realtime;

  // FRAGMENT WRITER
  // The length word goes to offset 0 and the commit follows the last word, as the fragment
  // builder writes them.
  logic [31:0] fragment_word [0:3][0:MAX_WORDS-1];
  integer      fragment_length [0:3];
  integer      fragment_seed;

  task automatic commit_fragment(input integer index, input integer words, input integer seed);
    integer i;
    fragment_seed = seed;
    fragment_length[index] = words;
    for (i = 0; i < words; i = i + 1) fragment_word[index][i] = $random(fragment_seed);
    wait (write_ready && write_space > words);
    @(posedge clk);
    #1;
    write_enable = 1'b1;
    write_offset = 9'd0;
    write_data = words;
    for (i = 0; i < words; i = i + 1) begin
      @(posedge clk);
      #1;
      write_offset = i + 1;
      write_data = fragment_word[index][i];
    end
    @(posedge clk);
    #1;
    write_enable = 1'b0;
    commit = 1'b1;
    commit_words = words + 1;
    @(posedge clk);
    #1;
    commit = 1'b0;
  endtask

  // Compares the readout datagram logged as host frame n with fragment index.
  task automatic check_datagram(input string what, input integer n, input integer index);
    integer i, slot, differ;
    slot = n % host.MAX_FRAMES;
    check(host.frame_kind[slot] == host.KIND_READOUT && host.frame_words[slot] == fragment_length[index],
          $sformatf("%s: frame %0d of kind %0d with %0d words, expected a datagram of %0d", what, n,
                    host.frame_kind[slot], host.frame_words[slot], fragment_length[index]));
    differ = 0;
    for (i = 0; i < fragment_length[index] && i < host.frame_words[slot]; i = i + 1)
      if (host.readout_store[host.frame_offset[slot] + i] != fragment_word[index][i]) differ = differ + 1;
    check(differ == 0, $sformatf("%s: %0d words differ", what, differ));
  endtask

  task automatic settle_eth(input integer cycles);
    repeat (cycles) @(posedge clk_eth);
  endtask

  // RUN
  real    release_time, left_reset_time, limit;
  integer datagrams_before, frames_before, waited;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "readout_hold";
    if (!$value$plusargs("limit_us=%f", limit)) limit = 1000.0;
    host.quiet = 1'b1;
    host.board_mac = mac_address;
    host.board_ip = ip_address;
    host.readout_mac = readout_mac;
    host.readout_ip = readout_ip;
    host.readout_port = 50100;
    fork
      begin
        #(limit * 1.0e6);
        error($sformatf("time-out after %0.0f us", limit));
        finish();
      end
    join_none
    if (test_name != "readout_hold") begin
      error($sformatf("unknown test %s", test_name));
      finish();
    end

    #100000;
    eth_reset_request = 1'b0;
    #100000;
    proc_reset_request = 1'b0;
    #500000;

    // fragment 0 goes out as usual
    commit_fragment(0, 20, 1);
    wait (host.datagram_count == 1);
    check_datagram("fragment before the hold", host.frame_count - 1, 0);

    // Fragment 1 is held by a write of 0 in the first cycle of its request, and fragment 2
    // waits behind it.
    frames_before = host.frame_count;
    commit_fragment(1, 40, 2);
    commit_fragment(2, 17, 3);
    @(posedge dut.core.readout.tx_request);
    #1;
    readout_port = 16'd0;
    #2000000;
    check(host.frame_count == frames_before, "a frame left while READOUT_PORT was 0");

    // proc reset of 1 us
    proc_reset_request = 1'b1;
    #100000;
    check(!write_ready && write_reset, "FIFO write side ready in the proc reset");
    #900000;
    proc_reset_request = 1'b0;
    release_time = $realtime;

    waited = 0;
    while (!(write_ready && !write_reset) && waited < 1250) begin
      @(posedge clk_eth);
      waited = waited + 1;
    end
    left_reset_time = $realtime;
    check(write_ready && !write_reset,
          $sformatf("FIFO write side still in reset %0.1f us after the proc reset ended, write_ready %b write_reset %b",
                    (left_reset_time - release_time) / 1.0e6, write_ready, write_reset));
    $display("%s: write side out of reset %0.3f us after the proc reset ended", test_name,
             (left_reset_time - release_time) / 1.0e6);

    // A port that is not 0 must not bring back a fragment from before the reset.
    datagrams_before = host.datagram_count;
    frames_before = host.frame_count;
    @(posedge clk_eth);
    #1;
    readout_port = 16'd50200;
    host.readout_port = 50200;
    #30000000;
    check(host.datagram_count == datagrams_before && host.frame_count == frames_before,
          $sformatf("%0d frames and %0d datagrams sent after the port write, from fragments lost in the proc reset",
                    host.frame_count - frames_before, host.datagram_count - datagrams_before));

    // fragment after the release, with +wrong_fragment expected with one bit flipped
    commit_fragment(3, 30, 4);
    if ($test$plusargs("wrong_fragment")) fragment_word[3][5] = fragment_word[3][5] ^ 32'h0000_0010;
    waited = 0;
    while (host.frame_count == frames_before && waited < 12500) begin
      @(posedge clk_eth);
      waited = waited + 1;
    end
    check(host.frame_count == frames_before + 1,
          $sformatf("%0d frames within 100 us of the fragment after the release, expected 1",
                    host.frame_count - frames_before));
    if (host.frame_count > frames_before) check_datagram("fragment after the release", frames_before, 3);
    settle_eth(2000);
    check(host.frame_count == frames_before + 1 && host.datagram_count == datagrams_before + 1,
          $sformatf("%0d frames and %0d datagrams after the release, expected 1", host.frame_count - frames_before,
                    host.datagram_count - datagrams_before));
    finish();
  end

  task automatic finish();
    $display("checks: %0d, host errors %0d, testbench errors %0d, frames from the board %0d", checks,
             host.error_count, errors, host.frame_count);
    if (errors == 0 && host.error_count == 0 && checks > 0) $display("TEST PASSED");
    else $display("TEST FAILED");
    $finish;
  endtask

endmodule
