`timescale 1ps / 1fs

// Ethernet port testbench: the host on the RGMII pins, a register stub and a fragment FIFO stub.
module tb_eth_port;

  localparam real ETH_PERIOD = 8000.0;
  localparam integer REGISTERS = 1024;
  localparam integer FIFO_WORDS = 131072;
  localparam integer MAX_COMMANDS = 8192;

  // stub addresses whose command answers with a fixed status
  localparam [31:0] SLOW_ADDRESS = 32'h0000_0A00;
  localparam [31:0] STATUS_ADDRESS = 32'h0000_0900;   // 0x900 + 4 * s answers status s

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

  // CLOCK AND RESET
  reg clk_eth = 1'b0;
  always #(ETH_PERIOD / 2.0) clk_eth = ~clk_eth;

  reg  eth_reset_request = 1'b1;
  wire rst_eth;
  reset_sync #(.STAGES(3)) eth_reset (.clk(clk_eth), .arst(eth_reset_request), .rst(rst_eth));

  // PINS AND HOST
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

  // DESIGN
  reg         rx_hold = 1'b0;
  wire        rx_in_reset;
  reg  [47:0] mac_address = 48'h02_4A_46_00_00_3F;
  reg  [31:0] ip_address = 32'hC0A8_01A3;
  reg  [47:0] readout_mac = 48'h02_00_00_00_00_20;
  reg  [31:0] readout_ip = 32'hC0A8_0114;
  reg  [15:0] readout_port = 16'd50100;

  wire        reg_request, reg_last;
  wire [7:0]  reg_opcode;
  wire [31:0] reg_address, reg_mask, reg_write_data;
  reg         reg_done = 1'b0;
  reg  [7:0]  reg_status = 8'd0;
  reg  [31:0] reg_read_data = 32'd0;

  wire [11:0] frag_level;
  wire        frag_read, frag_sending;
  reg         frag_flush = 1'b0;
  reg  [31:0] frag_data = 32'd0;

  wire count_rx_frame, count_rx_error, count_rx_drop, count_request_drop, count_datagram_sent;

  eth_port dut (
    .clk_eth            (clk_eth),
    .rst_eth            (rst_eth),
    .rgmii_txc          (rgmii_txc),
    .rgmii_txd          (rgmii_txd),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rx_hold            (rx_hold),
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
    .reg_done           (reg_done),
    .reg_status         (reg_status),
    .reg_read_data      (reg_read_data),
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

  // COUNT PULSES
  integer rx_frames = 0, rx_errors = 0, rx_drops = 0, request_drops = 0, datagrams_sent = 0;

  bit lose_frame_counts = 1'b0;   // +lose_frame_counts drops the count_rx_frame pulses

  always @(posedge clk_eth) begin
    if (count_rx_frame && !lose_frame_counts) rx_frames = rx_frames + 1;
    if (count_rx_error) rx_errors = rx_errors + 1;
    if (count_rx_drop) rx_drops = rx_drops + 1;
    if (count_request_drop) request_drops = request_drops + 1;
    if (count_datagram_sent) datagrams_sent = datagrams_sent + 1;
  end

  integer base_frames, base_errors, base_drops, base_request_drops;

  task automatic mark_counts();
    base_frames = rx_frames;
    base_errors = rx_errors;
    base_drops = rx_drops;
    base_request_drops = request_drops;
  endtask

  // A frame of -1 means that the count is not judged.
  task automatic check_counts(input string what, input integer frames, input integer frame_errors,
                              input integer drops, input integer dropped_requests);
    check((frames < 0 || rx_frames - base_frames == frames)
          && rx_errors - base_errors == frame_errors && rx_drops - base_drops == drops
          && request_drops - base_request_drops == dropped_requests,
          $sformatf("%s: counts frame %0d, error %0d, drop %0d, request drop %0d, expected %0d, %0d, %0d, %0d",
                    what, rx_frames - base_frames, rx_errors - base_errors, rx_drops - base_drops,
                    request_drops - base_request_drops, frames, frame_errors, drops, dropped_requests));
    mark_counts();
  endtask

  // REGISTER STUB
  logic [31:0] register_value [0:REGISTERS-1];
  integer      latency_max = 6;
  integer      slow_cycles = 3000;
  integer      executed = 0;
  logic [7:0]  executed_opcode [0:MAX_COMMANDS-1];
  logic [31:0] executed_address [0:MAX_COMMANDS-1];
  logic [31:0] executed_data [0:MAX_COMMANDS-1];
  bit          executed_last [0:MAX_COMMANDS-1];
  real         executed_time [0:MAX_COMMANDS-1];
  real         executed_done [0:MAX_COMMANDS-1];
  integer      stub_seed = 1;

  initial begin : register_init
    integer i;
    for (i = 0; i < REGISTERS; i = i + 1) register_value[i] = 32'h5A00_0000 + 32'h0001_0203 * i;
  end

  initial begin : register_stub
    integer wait_cycles, index;
    logic [7:0] opcode;
    logic [31:0] address, mask, data, old;
    forever begin
      @(posedge clk_eth);
      reg_done <= 1'b0;
      if (reg_request && !rst_eth) begin
        opcode = reg_opcode;
        address = reg_address;
        mask = reg_mask;
        data = reg_write_data;
        index = executed % MAX_COMMANDS;
        executed_opcode[index] = opcode;
        executed_address[index] = address;
        executed_data[index] = data;
        executed_last[index] = reg_last;
        executed_time[index] = $realtime;
        wait_cycles = address == SLOW_ADDRESS ? slow_cycles : 1 + {$random(stub_seed)} % latency_max;
        repeat (wait_cycles) begin
          @(posedge clk_eth);
          if (rst_eth) break;
          if (!reg_request || reg_opcode != opcode || reg_address != address || reg_mask != mask
              || reg_write_data != data)
            error($sformatf("register request %02h %08h %08h %08h changed to %0d %02h %08h %08h %08h before reg_done",
                            opcode, address, mask, data, reg_request, reg_opcode, reg_address,
                            reg_mask, reg_write_data));
        end
        if (!rst_eth) begin
          old = register_value[address[11:2]];
          reg_status <= 8'd0;
          reg_read_data <= old;
          if (opcode < 8'd1 || opcode > 8'd3) begin
            reg_status <= 8'd6;
            reg_read_data <= 32'd0;
          end else if (address >= STATUS_ADDRESS + 4 && address <= STATUS_ADDRESS + 20) begin
            reg_status <= (address - STATUS_ADDRESS) / 4;
            reg_read_data <= 32'd0;
          end else if (opcode == 8'd2) begin
            register_value[address[11:2]] = data;
            reg_read_data <= data;
          end else if (opcode == 8'd3) begin
            register_value[address[11:2]] = (old & ~mask) | (data & mask);
          end
          reg_done <= 1'b1;
          executed_done[index] = $realtime;
          executed = executed + 1;

          // the master may hold reg_request in the cycle of reg_done
          @(posedge clk_eth);
          reg_done <= 1'b0;
        end
      end
    end
  end

  // FRAGMENT FIFO STUB
  // Words are published one per eth cycle with a few gaps, as the stepped write pointer does.
  // A word read in cycle c is on frag_data in cycle c + 2, and frag_data holds junk otherwise.
  logic [31:0] fifo_word [0:FIFO_WORDS-1];
  integer      fifo_written = 0;       // words put in by the test
  integer      fifo_published = 0;
  integer      fifo_read = 0;
  integer      fragments_put = 0;
  integer      fragment_start [0:1023];   // fifo index of each fragment's length word
  logic [31:0] data_pipe;             // word read at the last edge, out at the next
  bit          read_pipe;
  integer      publish_seed = 5;
  integer      publish_stop = 1 << 30;   // words from this index on wait
  bit          publish_steady = 1'b0;    // no gaps
  bit          corrupt_fragment = 1'b0;   // flips a bit of word 5 of the first fragment
  integer      fifo_discard_to = 0;   // words lost in an eth reset, as both FIFO sides reset
  bit          fifo_in_reset = 1'b1;

  // PROC RESET OF THE STUB
  // The test raises proc_reset as a proc reset would reach the FIFO's write side, and the stub
  // answers at the next edge with frag_flush. From then frag_level shows only the published
  // words left in the fragment being sent, and 0 while frag_sending is low, as in the FIFO.
  // The first edge that sees frag_sending low resets the read side, which drops every word
  // put so far and leaves reset 6 cycles after proc_reset falls.
  localparam integer READ_RUNNING = 0, READ_WAITING = 1, READ_RESET = 2;

  bit          proc_reset = 1'b0;
  bit          stale_after_flush = 1'b0;   // the read reset keeps the fragment under way and those behind
  integer      read_state = READ_RUNNING;
  integer      read_resets = 0;
  integer      release_count = 0;
  integer      fragment_end = 0;      // fifo index after the fragment whose length word was read
  reg  [11:0]  fifo_level = 12'd0;
  reg  [11:0]  fragment_left = 12'd0;

  assign frag_level = frag_flush ? (frag_sending ? fragment_left : 12'd0) : fifo_level;

  always @(posedge clk_eth) begin
    if (rst_eth) begin
      if (!fifo_in_reset) fifo_discard_to = fifo_written;
      fifo_in_reset = 1'b1;
      fifo_published = fifo_discard_to;
      fifo_read = fifo_discard_to;
      fifo_level <= 12'd0;
      frag_flush <= 1'b0;
      read_state = READ_RUNNING;
      read_pipe = 1'b0;
    end else if (read_state == READ_RESET) begin
      if (frag_read) error("frag_read while the read side is in reset");
      frag_data <= 32'hDEAD_0000 + fifo_read[15:0];
      release_count = proc_reset ? 0 : release_count + 1;
      if (release_count == 6) read_state = READ_RUNNING;
    end else begin
      fifo_in_reset = 1'b0;
      if (frag_read) begin
        if (fifo_read >= fifo_published)
          error($sformatf("frag_read of word %0d, only %0d published", fifo_read, fifo_published));
        if (!frag_sending && fifo_read != fragment_start_at(fifo_read))
          error("fragment word read while frag_sending is low");
        if (fifo_read == fragment_start_at(fifo_read))
          fragment_end = fifo_read + 1 + fifo_word[fifo_read % FIFO_WORDS][11:0];
        else if (read_state == READ_WAITING && fifo_read >= fragment_end)
          error($sformatf("frag_read of word %0d beyond the fragment under way, with frag_flush high",
                          fifo_read));
      end
      frag_data <= read_pipe ? data_pipe : 32'hDEAD_0000 + fifo_read[15:0];
      read_pipe = frag_read;
      data_pipe = fifo_word[fifo_read % FIFO_WORDS];
      if (corrupt_fragment && fragments_put > 0 && fifo_read == fragment_start[0] + 5)
        data_pipe = data_pipe ^ 32'h0000_0100;
      if (frag_read) fifo_read = fifo_read + 1;

      if (read_state == READ_WAITING && !frag_sending) begin
        read_state = READ_RESET;
        read_resets = read_resets + 1;
        release_count = 0;
        fifo_published = fifo_written;
        fifo_read = stale_after_flush ? fragment_start_before(fifo_read) : fifo_written;
        read_pipe = 1'b0;
        frag_flush <= 1'b0;
        fifo_level <= 12'd0;
      end else begin
        if (read_state == READ_RUNNING && proc_reset) begin
          read_state = READ_WAITING;
          frag_flush <= 1'b1;
        end
        if (fifo_published < fifo_written && fifo_published < publish_stop
            && fifo_published - fifo_read < 2048 && (publish_steady || ($random(publish_seed) & 31) != 0))
          fifo_published = fifo_published + 1;
        fifo_level <= fifo_published - fifo_read;
        fragment_left <= fragment_end <= fifo_read ? 0
                       : (fragment_end < fifo_published ? fragment_end : fifo_published) - fifo_read;
      end
    end
  end

  function automatic integer fragment_start_at(input integer index);
    integer k;
    fragment_start_at = -1;
    for (k = 0; k < fragments_put; k = k + 1)
      if (fragment_start[k] == index) fragment_start_at = index;
  endfunction

  function automatic integer fragment_start_before(input integer index);
    integer k;
    fragment_start_before = index;
    for (k = 0; k < fragments_put; k = k + 1)
      if (fragment_start[k] <= index) fragment_start_before = fragment_start[k];
  endfunction

  // expected fragments, in the order put
  integer      expected_fragment_words [0:1023];
  integer      expected_fragment_first [0:1023];
  integer      fragments_checked = 0;

  // The seed of $random must be a static variable, because Icarus fails on an automatic one.
  integer random_seed = 11;
  integer fragment_seed;

  task automatic put_fragment(input integer words, input integer seed_value);
    integer i;
    fragment_seed = seed_value;
    fragment_start[fragments_put] = fifo_written;
    expected_fragment_words[fragments_put] = words;
    expected_fragment_first[fragments_put] = fifo_written + 1;
    fragments_put = fragments_put + 1;
    fifo_word[fifo_written % FIFO_WORDS] = words;
    for (i = 1; i <= words; i = i + 1) fifo_word[(fifo_written + i) % FIFO_WORDS] = $random(fragment_seed);
    fifo_written = fifo_written + words + 1;
  endtask

  // Compares every readout datagram that the host has logged since the last call with the
  // next fragment put.
  integer readout_frames_seen = 0;

  task automatic check_readout();
    integer n, i, k;
    for (n = readout_frames_seen; n < host.frame_count; n = n + 1)
      if (host.frame_kind[n % host.MAX_FRAMES] == host.KIND_READOUT) begin
        k = fragments_checked;
        if (k >= fragments_put) begin
          error("readout datagram without a fragment");
        end else begin
          check(host.frame_words[n % host.MAX_FRAMES] == expected_fragment_words[k],
                $sformatf("datagram %0d has %0d words, fragment %0d has %0d", host.frame_tag[n % host.MAX_FRAMES],
                          host.frame_words[n % host.MAX_FRAMES], k, expected_fragment_words[k]));
          for (i = 0; i < expected_fragment_words[k] && i < host.frame_words[n % host.MAX_FRAMES]; i = i + 1)
            if (host.readout_store[host.frame_offset[n % host.MAX_FRAMES] + i]
                != fifo_word[(expected_fragment_first[k] + i) % FIFO_WORDS]) begin
              error($sformatf("fragment %0d word %0d is %08h, expected %08h", k, i,
                              host.readout_store[host.frame_offset[n % host.MAX_FRAMES] + i],
                              fifo_word[(expected_fragment_first[k] + i) % FIFO_WORDS]));
              break;
            end
          fragments_checked = fragments_checked + 1;
        end
      end
    readout_frames_seen = host.frame_count;
  endtask

  // frag_sending must still be high a little before the last byte reaches the host.
  integer readout_ends_checked = 0;

  always begin : sending_watch
    integer n;
    @(host.frame_count);
    n = host.frame_count - 1;
    if (n >= 0 && host.frame_kind[n % host.MAX_FRAMES] == host.KIND_READOUT) begin
      if (!sending_history(host.frame_last[n % host.MAX_FRAMES] - 80000.0))
        error($sformatf("frag_sending low before datagram %0d ended", host.frame_tag[n % host.MAX_FRAMES]));
      readout_ends_checked = readout_ends_checked + 1;
    end
  end

  real sending_fell = -1.0;
  real sending_rose = -1.0;
  always @(posedge clk_eth) begin
    if (frag_sending && sending_rose < sending_fell) sending_rose = $realtime;
    if (!frag_sending && sending_rose >= sending_fell) sending_fell = $realtime;
  end

  function automatic bit sending_history(input real at);
    sending_history = frag_sending ? sending_rose <= at : sending_fell > at && sending_rose <= at;
  endfunction

  // frames started at the pins
  integer transmit_starts = 0;

  always @(posedge rgmii_tx_ctl) transmit_starts = transmit_starts + 1;

  // READOUT REQUEST AND GRANT
  // Taken from inside the design only to time writes of readout_port and flushes, and to see
  // that a trial reached the state it aims at, never to judge a result.
  real readout_request_time = -1.0;
  real readout_grant_time = -1.0;

  always @(posedge dut.core.readout.tx_request) readout_request_time = $realtime;
  always @(posedge dut.core.readout.tx_grant) readout_grant_time = $realtime;

  function automatic integer eth_cycle(input real at);
    eth_cycle = $rtoi((at - ETH_PERIOD / 2.0) / ETH_PERIOD);
  endfunction

  // REQUEST TASKS
  bit wrong_rule = 1'b0;   // expects a late request to run, to see the sequence checks fail
  bit wrong_readout_port = 1'b0;   // the port test expects each datagram one port higher

  task automatic command(input integer i, input [7:0] opcode, input [31:0] address,
                         input [31:0] mask, input [31:0] data);
    host.command_opcode[i] = opcode;
    host.command_address[i] = address;
    host.command_mask[i] = mask;
    host.command_data[i] = data;
  endtask

  task automatic send(input [15:0] number, input integer commands, output integer frame);
    host.send_request(number, commands, frame);
  endtask

  task automatic expect_response(input [15:0] number, input integer from, input real timeout,
                                 output integer index);
    host.wait_response({16'h4A46, number}, from, timeout, index);
    check(index >= 0, $sformatf("no response to request %0d", number));
  endtask

  task automatic expect_no_response(input [15:0] number, input integer from, input real wait_time);
    integer index;
    host.wait_response({16'h4A46, number}, from, wait_time, index);
    check(index < 0, $sformatf("request %0d answered, it must be dropped", number));
  endtask

  task automatic settle(input integer cycles);
    repeat (cycles) @(posedge clk_eth);
  endtask

  task automatic wait_idle();
    wait (host.queue_read == host.queue_written);
    settle(400);
  endtask

  // One read of the stub register at word r, answered with its value.
  task automatic read_check(input [15:0] number, input integer r);
    integer frame, index, from;
    from = host.frame_count;
    command(0, 8'h01, 4 * r, 32'd0, 32'd0);
    send(number, 1, frame);
    expect_response(number, from, 200.0e6, index);
    if (index >= 0)
      check(host.response_status(index, 0) == 0 && host.response_value(index, 0) == register_value[r],
            $sformatf("read of word %0d gave status %0d value %08h, expected %08h", r,
                      host.response_status(index, 0), host.response_value(index, 0), register_value[r]));
  endtask

  // TESTS
  integer expected_cuts = 0;

  `include "eth_tests.svh"

  // RUN
  initial begin
    real limit, skew;
    integer gap;
    if (!$value$plusargs("test=%s", test_name)) test_name = "arp";
    if (!$value$plusargs("limit_us=%f", limit)) limit = 3000.0;
    host.quiet = 1'b0;
    host.board_mac = mac_address;
    host.board_ip = ip_address;
    host.readout_mac = readout_mac;
    host.readout_ip = readout_ip;
    host.readout_port = readout_port;
    if ($test$plusargs("wrong_board_ip")) host.board_ip = ip_address + 1;
    corrupt_fragment = $test$plusargs("corrupt_fragment");
    lose_frame_counts = $test$plusargs("lose_frame_counts");
    wrong_rule = $test$plusargs("wrong_rule");
    wrong_readout_port = $test$plusargs("wrong_readout_port");
    stale_after_flush = $test$plusargs("stale_after_flush");
    if ($value$plusargs("skew_ps=%f", skew)) host.receive_skew = skew;
    if ($value$plusargs("gap_bytes=%d", gap)) host.extra_gap = gap;
    if ($test$plusargs("slow_host")) host.receive_period = 8000.8;
    if ($test$plusargs("fast_host")) host.receive_period = 7999.2;
    fork
      begin
        #(limit * 1.0e6);
        error($sformatf("time-out after %0.0f us", limit));
        finish();
      end
    join_none
    settle(10);
    eth_reset_request = 1'b0;
    settle(20);
    mark_counts();
    run_test(test_name);
    settle(100);
    finish();
  end

  task automatic finish();
    integer n;
    check(host.cut_frames == expected_cuts,
          $sformatf("%0d frames cut, expected %0d", host.cut_frames, expected_cuts));
    if ($test$plusargs("frames"))
      for (n = 0; n < host.frame_count && n < host.MAX_FRAMES; n = n + 1)
        $display("frame %0d kind %0d from %0.3f to %0.3f ns, tag %08h, %0d words", n, host.frame_kind[n],
                 host.frame_first[n] / 1000.0, host.frame_last[n] / 1000.0, host.frame_tag[n],
                 host.frame_words[n]);
    $display("checks: %0d, host errors %0d, testbench errors %0d, frames from the board %0d, commands %0d",
             checks, host.error_count, errors, host.frame_count, executed);
    if (errors == 0 && host.error_count == 0 && checks > 0) $display("TEST PASSED");
    else $display("TEST FAILED");
    $finish;
  endtask

endmodule
