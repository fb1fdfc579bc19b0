// Network host on the PHY side of the RGMII pins of the board.
`timescale 1ps / 1fs

module rgmii_host #(
  parameter integer MAX_FRAMES = 4096,              // frames logged in each direction
  parameter integer MAX_RESPONSE_WORDS = 65536,
  parameter integer MAX_READOUT_WORDS = 262144
) (
  output reg        rgmii_rxc,
  output reg  [3:0] rgmii_rxd,
  output reg        rgmii_rx_ctl,
  input  wire       rgmii_txc,
  input  wire [3:0] rgmii_txd,
  input  wire       rgmii_tx_ctl,
  input  wire       phy_reset_n,

  // readout payload, one strobe per word of the fragment
  output reg        readout_valid,
  output reg  [31:0] readout_word,
  output reg        readout_first,
  output reg        readout_last
);

  localparam integer QUEUE_BYTES = 65536;
  localparam integer QUEUE_FRAMES = 256;
  localparam integer REGISTER_PORT = 50000;
  localparam integer READOUT_SOURCE_PORT = 50001;

  // frame kinds of the receive log
  localparam integer KIND_BAD = 0, KIND_ARP = 1, KIND_RESPONSE = 2, KIND_READOUT = 3,
                     KIND_ECHO = 4, KIND_CUT = 5;

  // SETTINGS
  // The board expects RGMII with internal delay, so the PHY presents the receive clock about
  // 2 ns after each data change and samples the transmit pins about 2 ns after each edge of
  // rgmii_txc.
  real    receive_period = 8000.0;       // ps
  real    receive_skew = 2000.0;         // ps, data change to rgmii_rxc edge
  real    sample_delay = 2000.0;         // ps, rgmii_txc edge to the sample of the board's data
  real    setup_time = 1000.0;           // ps, checked before every sample
  real    hold_time = 800.0;             // ps, checked after every sample
  bit     receive_clock_stopped = 0;
  bit     obey_phy_reset = 1;            // no receive clock and no frames while phy_reset_n is low
  real    link_up_delay = 0.0;           // ps from the rise of phy_reset_n to link up
  bit     hold_sending = 0;              // frames wait in the queue while set
  integer extra_gap = 0;                 // idle bytes added to the 12 between frames
  bit     cut_allowed = 0;               // a cut or broken frame is logged, not an error
  bit     quiet = 0;
  logic [3:0] inband_status = 4'b1101;   // link up, 1000 Mb/s, full duplex

  logic [47:0] host_mac = 48'h02_00_00_00_00_10;
  logic [31:0] host_ip = 32'hC0A8_010A;  // 192.168.1.10
  integer      host_port = 40000;
  logic [47:0] board_mac = 48'h02_4A_46_00_00_3F;
  logic [31:0] board_ip = 32'hC0A8_01A3;  // 192.168.1.163
  logic [47:0] readout_mac = 48'h02_00_00_00_00_20;
  logic [31:0] readout_ip = 32'hC0A8_0114;
  integer      readout_port = 50100;

  // RESULTS
  integer error_count = 0;
  integer next_sequence = 1;

  // PHY RESET AND LINK
  // A PHY in reset gives no receive clock and passes no frame either way. Once phy_reset_n
  // rises the receive clock runs, but frames pass only when the link is up, link_up_delay
  // later. The PHY drops the frames that reach it meanwhile.
  real    phy_release = 0.0;             // last rise of phy_reset_n
  integer lost_sent = 0;                 // frames to the board lost in the PHY
  integer lost_received = 0;             // frames from the board lost in the PHY

  always @(posedge phy_reset_n) phy_release = $realtime;

  function automatic bit link_up();
    return !obey_phy_reset || phy_reset_n === 1'b1 && $realtime >= phy_release + link_up_delay;
  endfunction

  task automatic error(input string text);
    error_count = error_count + 1;
    $display("ERROR host at %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  // CRC AND CHECKSUMS
  function automatic [31:0] crc32_step(input [31:0] crc, input [7:0] value);
    integer k;
    crc32_step = crc ^ {24'd0, value};
    for (k = 0; k < 8; k = k + 1)
      crc32_step = crc32_step[0] ? (crc32_step >> 1) ^ 32'hEDB88320 : crc32_step >> 1;
  endfunction

  function automatic [15:0] fold(input [31:0] sum);
    fold = ~(sum[15:0] + sum[31:16]);
  endfunction

  // BUILD BUFFER
  // A frame is built here from the destination MAC to the end of its payload, without
  // preamble and FCS, then padded and queued.
  logic [7:0] build_byte [0:2047];
  integer     build_length = 0;

  function automatic [31:0] build_sum(input integer start, input integer length);
    integer i;
    build_sum = 0;
    for (i = 0; i < length; i = i + 2)
      build_sum = build_sum + {build_byte[start + i], i + 1 < length ? build_byte[start + i + 1] : 8'd0};
    build_sum = {16'd0, build_sum[15:0]} + {16'd0, build_sum[31:16]};
  endfunction

  task automatic put16(input integer at, input [15:0] value);
    build_byte[at] = value[15:8];
    build_byte[at + 1] = value[7:0];
  endtask

  task automatic put32(input integer at, input [31:0] value);
    put16(at, value[31:16]);
    put16(at + 2, value[15:0]);
  endtask

  task automatic put48(input integer at, input [47:0] value);
    put16(at, value[47:32]);
    put32(at + 2, value[31:0]);
  endtask

  task automatic build_ethernet(input [47:0] destination, input [15:0] ethertype);
    put48(0, destination);
    put48(6, host_mac);
    put16(12, ethertype);
    build_length = 14;
  endtask

  task automatic build_arp_request(input [31:0] target_ip);
    build_ethernet(48'hFFFF_FFFF_FFFF, 16'h0806);
    put16(14, 16'd1);
    put16(16, 16'h0800);
    build_byte[18] = 8'd6;
    build_byte[19] = 8'd4;
    put16(20, 16'd1);
    put48(22, host_mac);
    put32(28, host_ip);
    put48(32, 48'd0);
    put32(38, target_ip);
    build_length = 42;
  endtask

  // IPv4 header at byte 14. The options words and the flags field can be set to build the
  // frames that the board must drop.
  integer      ip_options_words = 0;
  logic [15:0] ip_flags_fragment = 16'h4000;     // don't fragment
  integer      ip_identification = 1;

  task automatic build_ipv4(input [47:0] destination_mac, input [31:0] destination_ip,
                            input [7:0] protocol, input integer payload_length);
    integer header, i;
    header = 20 + 4 * ip_options_words;
    build_ethernet(destination_mac, 16'h0800);
    build_byte[14] = {4'd4, 4'd5 + ip_options_words[3:0]};
    build_byte[15] = 8'd0;
    put16(16, header + payload_length);
    put16(18, ip_identification[15:0]);
    ip_identification = ip_identification + 1;
    put16(20, ip_flags_fragment);
    build_byte[22] = 8'd64;
    build_byte[23] = protocol;
    put16(24, 16'd0);
    put32(26, host_ip);
    put32(30, destination_ip);
    for (i = 0; i < 4 * ip_options_words; i = i + 1)
      build_byte[34 + i] = i == 0 ? 8'h01 : 8'h00;  // no-operation, then end of list
    put16(24, fold(build_sum(14, header)));
    build_length = 14 + header + payload_length;
  endtask

  function automatic integer payload_offset();
    payload_offset = 14 + 20 + 4 * ip_options_words;
  endfunction

  // UDP with the payload already in place after the header. Checksum mode 0 sends 0, 1 the
  // right sum and 2 a wrong one.
  task automatic build_udp(input [47:0] destination_mac, input [31:0] destination_ip,
                           input integer destination_port, input integer payload_length,
                           input integer checksum_mode);
    integer at;
    logic [31:0] sum;
    build_ipv4(destination_mac, destination_ip, 8'd17, 8 + payload_length);
    at = payload_offset();
    put16(at, host_port[15:0]);
    put16(at + 2, destination_port[15:0]);
    put16(at + 4, 8 + payload_length);
    put16(at + 6, 16'd0);
    if (checksum_mode != 0) begin
      sum = build_sum(at, 8 + payload_length) + host_ip[31:16] + host_ip[15:0]
            + destination_ip[31:16] + destination_ip[15:0] + 32'd17 + 8 + payload_length;
      sum = fold(sum);
      if (sum[15:0] == 16'd0) sum = 32'hFFFF;
      if (checksum_mode == 2) sum = sum ^ 32'h0101;
      put16(at + 6, sum[15:0]);
    end
  endtask

  // REGISTER REQUESTS
  logic [7:0]  command_opcode [0:127];
  logic [31:0] command_address [0:127];
  logic [31:0] command_mask [0:127];
  logic [31:0] command_data [0:127];

  // The commands of the last 256 requests built, by sequence number, to check the responses.
  integer      sent_commands [0:255];
  logic [15:0] sent_number [0:255];
  logic [7:0]  sent_opcode [0:256*64-1];

  initial begin : sent_init
    integer i;
    for (i = 0; i < 256; i = i + 1) sent_commands[i] = -1;
  end

  // Request words go after the UDP header of the build buffer. The word count may differ from
  // 1 + 4 * commands to build a malformed request.
  task automatic build_request_words(input [15:0] sequence_number, input integer commands,
                                     input [15:0] identifier);
    integer at, i;
    at = payload_offset() + 8;
    sent_number[sequence_number[7:0]] = sequence_number;
    sent_commands[sequence_number[7:0]] = commands;
    for (i = 0; i < commands && i < 64; i = i + 1)
      sent_opcode[64 * sequence_number[7:0] + i] = command_opcode[i];
    put32(at, {identifier, sequence_number});
    for (i = 0; i < commands; i = i + 1) begin
      put32(at + 4 + 16 * i, {command_opcode[i], 24'd0});
      put32(at + 8 + 16 * i, command_address[i]);
      put32(at + 12 + 16 * i, command_mask[i]);
      put32(at + 16 + 16 * i, command_data[i]);
    end
  endtask

  task automatic build_request(input [15:0] sequence_number, input integer commands);
    build_request_words(sequence_number, commands, 16'h4A46);
    build_udp(board_mac, board_ip, REGISTER_PORT, 4 + 16 * commands, 0);
  endtask

  // ECHO REQUESTS
  logic [7:0] ping_data [0:1499];
  integer     ping_length = 0;
  logic [15:0] ping_identifier = 0;
  logic [15:0] ping_sequence = 0;
  integer     echo_replies = 0;

  task automatic build_ping(input [15:0] identifier, input [15:0] sequence_number,
                            input integer data_length);
    integer at, i;
    at = payload_offset();
    ping_identifier = identifier;
    ping_sequence = sequence_number;
    ping_length = data_length;
    build_byte[at] = 8'd8;
    build_byte[at + 1] = 8'd0;
    put16(at + 2, 16'd0);
    put16(at + 4, identifier);
    put16(at + 6, sequence_number);
    for (i = 0; i < data_length; i = i + 1) begin
      ping_data[i] = (i * 7 + sequence_number) & 8'hFF;
      build_byte[at + 8 + i] = ping_data[i];
    end
    build_ipv4(board_mac, board_ip, 8'd1, 8 + data_length);
    put16(at + 2, fold(build_sum(at, 8 + data_length)));
  endtask

  // SEND QUEUE
  logic [7:0] queue_byte [0:QUEUE_BYTES-1];
  integer     queue_start [0:QUEUE_FRAMES-1];
  integer     queue_length [0:QUEUE_FRAMES-1];
  bit         queue_bad_fcs [0:QUEUE_FRAMES-1];
  integer     queue_error_at [0:QUEUE_FRAMES-1];
  integer     queue_gap [0:QUEUE_FRAMES-1];        // idle bytes added ahead of the frame
  integer     next_gap = 0;                        // taken by the next frame queued
  integer     queue_written = 0;
  integer     queue_read = 0;
  integer     queue_fill = 0;

  // frames sent, by queue number, at the pins
  real        sent_sfd [0:MAX_FRAMES-1];
  real        sent_first [0:MAX_FRAMES-1];          // first preamble byte at the pins
  real        sent_end [0:MAX_FRAMES-1];
  bit         sent_lost [0:MAX_FRAMES-1];           // dropped or cut by the PHY
  integer     sent_count = 0;

  // Queues the build buffer as one frame with its FCS. Padding to 60 bytes can be left out to
  // send a runt, and error_at sets RX_ER on one byte counted from the destination MAC.
  task automatic queue_frame(input bit bad_fcs, input bit pad, input integer error_at,
                             output integer number);
    integer length, slot, i;
    length = pad && build_length < 60 ? 60 : build_length;
    for (i = build_length; i < length; i = i + 1) build_byte[i] = 8'd0;
    wait (queue_written - queue_read < QUEUE_FRAMES && queue_fill + length + 4 < QUEUE_BYTES);
    slot = queue_written % QUEUE_FRAMES;
    queue_start[slot] = (queue_written == 0) ? 0 : (queue_start[(queue_written - 1) % QUEUE_FRAMES]
                        + queue_length[(queue_written - 1) % QUEUE_FRAMES]) % QUEUE_BYTES;
    queue_length[slot] = length;
    queue_bad_fcs[slot] = bad_fcs;
    queue_error_at[slot] = error_at;
    queue_gap[slot] = next_gap;
    next_gap = 0;
    for (i = 0; i < length; i = i + 1)
      queue_byte[(queue_start[slot] + i) % QUEUE_BYTES] = build_byte[i];
    queue_fill = queue_fill + length;
    number = queue_written;
    queue_written = queue_written + 1;
  endtask

  task automatic wait_sent(input integer number);
    wait (sent_count > number);
  endtask

  // The frame at the head of the queue is taken off it without reaching the pins, or with
  // only its first bytes there.
  task automatic lose_frame();
    integer slot;
    slot = queue_read % QUEUE_FRAMES;
    sent_first[queue_read % MAX_FRAMES] = $realtime;
    sent_sfd[queue_read % MAX_FRAMES] = $realtime;
    sent_end[queue_read % MAX_FRAMES] = $realtime;
    sent_lost[queue_read % MAX_FRAMES] = 1'b1;
    if (!quiet) $display("PHY lost frame %0d to the board at %0.3f ns", queue_read,
                         $realtime / 1000.0);
    queue_fill = queue_fill - queue_length[slot];
    queue_read = queue_read + 1;
    sent_count = sent_count + 1;
    lost_sent = lost_sent + 1;
  endtask

  // TRANSMITTER TO THE BOARD
  // One byte per receive clock period: the low nibble before the rising edge, the high
  // nibble and RX_DV xor RX_ER before the falling edge.
  initial begin : receive_line
    integer state, position, slot, length, idle_bytes;
    logic [31:0] crc;
    logic [7:0] value;
    logic [31:0] fcs;
    bit valid, bad;
    rgmii_rxc = 1'b0;
    rgmii_rxd = inband_status;
    rgmii_rx_ctl = 1'b0;
    state = 0;
    position = 0;
    idle_bytes = 12;
    slot = 0;
    length = 0;

    // Settings made at time 0 by the testbench are taken first in every simulator, so the
    // byte grid has the same phase in all of them.
    #1;
    forever begin
      if (obey_phy_reset && phy_reset_n !== 1'b1) begin
        // the frame under way is cut, and the pins rest low
        if (state == 1) begin
          state = 0;
          lose_frame();
        end
        while (!hold_sending && queue_read < queue_written) lose_frame();
        idle_bytes = 12;
        rgmii_rxc = 1'b0;
        rgmii_rxd = 4'd0;
        rgmii_rx_ctl = 1'b0;
        #(receive_period / 2.0);
      end else if (receive_clock_stopped) begin
        #(receive_period / 2.0);
      end else begin
        valid = 1'b0;
        bad = 1'b0;
        value = 8'd0;
        while (state == 0 && !hold_sending && queue_read < queue_written && !link_up())
          lose_frame();
        if (state == 0 && !hold_sending && queue_read < queue_written
            && idle_bytes >= 12 + extra_gap + queue_gap[queue_read % QUEUE_FRAMES]) begin
          state = 1;
          position = 0;
          slot = queue_read % QUEUE_FRAMES;
          length = queue_length[slot];
          crc = 32'hFFFFFFFF;
        end
        if (state == 1) begin
          valid = 1'b1;
          if (position == 0) begin
            sent_first[queue_read % MAX_FRAMES] = $realtime;
            sent_lost[queue_read % MAX_FRAMES] = 1'b0;
          end
          if (position < 7) begin
            value = 8'h55;
          end else if (position == 7) begin
            value = 8'hD5;
            sent_sfd[queue_read % MAX_FRAMES] = $realtime;
          end else if (position < 8 + length) begin
            value = queue_byte[(queue_start[slot] + position - 8) % QUEUE_BYTES];
            crc = crc32_step(crc, value);
            bad = queue_error_at[slot] == position - 8;
          end else begin
            fcs = ~crc ^ (queue_bad_fcs[slot] ? 32'h0000_0001 : 32'h0);
            value = fcs[8 * (position - 8 - length) +: 8];
          end
          position = position + 1;
          if (position == 12 + length) begin
            state = 0;
            idle_bytes = 0;
          end
        end else begin
          idle_bytes = idle_bytes + 1;
        end

        rgmii_rxd = valid ? value[3:0] : inband_status;
        rgmii_rx_ctl = valid;
        #(receive_skew);
        rgmii_rxc = 1'b1;
        #(receive_period / 2.0 - receive_skew);
        rgmii_rxd = valid ? value[7:4] : inband_status;
        rgmii_rx_ctl = valid ^ bad;
        #(receive_skew);
        rgmii_rxc = 1'b0;
        if (valid && state == 0) begin
          sent_end[queue_read % MAX_FRAMES] = $realtime;
          queue_fill = queue_fill - length;
          queue_read = queue_read + 1;
          sent_count = sent_count + 1;
        end
        #(receive_period / 2.0 - receive_skew);
      end
    end
  end

  // RECEIVER FROM THE BOARD
  reg txc_late = 1'b0;
  always @(rgmii_txc) txc_late <= #(sample_delay) rgmii_txc;

  real last_data_change = 0.0;
  real last_sample = -1.0e9;
  real last_txc_edge = 0.0;

  // A plain always @(signal) without an edge is taken as combinational logic by Verilator,
  // which then skips the time stamp, so these processes wait on their event inside the block.
  always begin
    @(rgmii_txd or rgmii_tx_ctl);
    if (!cut_allowed && $realtime - last_sample < hold_time)
      error($sformatf("transmit data changed %0.0f ps after the sample", $realtime - last_sample));
    last_data_change = $realtime;
  end

  always begin
    @(rgmii_txc);
    last_txc_edge = $realtime;
  end

  logic [7:0] frame_byte [0:2047];
  integer     frame_bytes = 0;
  bit         in_frame = 1'b0;
  bit         frame_error = 1'b0;
  integer     idle_slots = 100;
  real        sfd_time = 0.0;
  real        begin_time = 0.0;
  logic [3:0] rise_nibble;
  bit         rise_enable;

  // receive log
  integer     frame_count = 0;
  integer     frame_kind [0:MAX_FRAMES-1];
  real        frame_first [0:MAX_FRAMES-1];    // time of the SFD at the pins
  real        frame_begin [0:MAX_FRAMES-1];    // time of the first preamble byte
  real        frame_last [0:MAX_FRAMES-1];     // time of the last FCS nibble
  logic [31:0] frame_tag [0:MAX_FRAMES-1];     // word 0 of a response, number of a datagram
  integer     frame_words [0:MAX_FRAMES-1];    // response or fragment words
  integer     frame_offset [0:MAX_FRAMES-1];   // first word in the response or readout store
  integer     cut_frames = 0;

  logic [31:0] response_store [0:MAX_RESPONSE_WORDS-1];
  integer      response_fill = 0;
  logic [31:0] readout_store [0:MAX_READOUT_WORDS-1];
  integer      readout_fill = 0;
  integer      datagram_count = 0;
  integer      datagram_number = 0;            // number due in the next datagram
  integer      response_count = 0;
  integer      arp_replies = 0;

  task automatic check_sample();
    if (!cut_allowed && $realtime - last_data_change < setup_time)
      error($sformatf("transmit data changed %0.0f ps before the sample",
                      $realtime - last_data_change));
    last_sample = $realtime;
  endtask

  always @(posedge txc_late) begin
    check_sample();
    rise_nibble = rgmii_txd;
    rise_enable = rgmii_tx_ctl;
  end

  always @(negedge txc_late) begin
    check_sample();
    take_byte(rise_enable, rise_enable ^ rgmii_tx_ctl, {rgmii_txd, rise_nibble});
  end

  // Without link the PHY drops what the board sends, and once the link is up it passes
  // nothing of a frame that was already under way.
  bit skip_frame = 1'b0;

  task automatic take_byte(input bit enable, input bit transmit_error, input [7:0] value);
    if (!link_up()) begin
      if (in_frame || enable && !skip_frame) begin
        lost_received = lost_received + 1;
        if (!quiet) $display("PHY lost a frame from the board at %0.3f ns", $realtime / 1000.0);
      end
      in_frame = 1'b0;
      skip_frame = enable;
      idle_slots = 100;
      return;
    end
    if (skip_frame) begin
      skip_frame = enable;
      if (enable) return;
      idle_slots = 0;
    end
    if (enable) begin
      if (!in_frame) begin
        if (idle_slots < 12 && !cut_allowed)
          error($sformatf("inter-frame gap of %0d bytes", idle_slots));
        in_frame = 1'b1;
        frame_bytes = 0;
        frame_error = 1'b0;
        begin_time = $realtime;
      end
      if (transmit_error) frame_error = 1'b1;
      if (frame_bytes == 7) sfd_time = $realtime;
      if (frame_bytes < 2048) frame_byte[frame_bytes] = value;
      frame_bytes = frame_bytes + 1;
    end else begin
      if (transmit_error && !cut_allowed) error("TX_ER outside a frame");
      if (in_frame) begin
        in_frame = 1'b0;
        idle_slots = 0;
        end_frame(0);
      end
      idle_slots = idle_slots + 1;
    end
  endtask

  // A frame whose clock stops is closed here, as when the board's eth domain is reset.
  initial begin : clock_watch
    forever begin
      #20000;
      if (in_frame && $realtime - last_txc_edge > 40000.0) begin
        in_frame = 1'b0;
        idle_slots = 100;
        end_frame(1);
      end
    end
  end

  // FRAME CHECKS
  function automatic [15:0] get16(input integer at);
    get16 = {frame_byte[at], frame_byte[at + 1]};
  endfunction

  function automatic [31:0] get32(input integer at);
    get32 = {get16(at), get16(at + 2)};
  endfunction

  function automatic [47:0] get48(input integer at);
    get48 = {get16(at), get32(at + 2)};
  endfunction

  function automatic [31:0] frame_sum(input integer start, input integer length);
    integer i;
    frame_sum = 0;
    for (i = 0; i < length; i = i + 2)
      frame_sum = frame_sum + {frame_byte[start + i], i + 1 < length ? frame_byte[start + i + 1] : 8'd0};
    frame_sum = {16'd0, frame_sum[15:0]} + {16'd0, frame_sum[31:16]};
  endfunction

  task automatic log_frame(input integer kind, input [31:0] tag, input integer words,
                           input integer offset);
    integer n;
    n = frame_count % MAX_FRAMES;
    frame_kind[n] = kind;
    frame_first[n] = sfd_time;
    frame_begin[n] = begin_time;
    frame_last[n] = $realtime;
    frame_tag[n] = tag;
    frame_words[n] = words;
    frame_offset[n] = offset;
    frame_count = frame_count + 1;
  endtask

  task automatic broken(input string text);
    if (cut_allowed) begin
      cut_frames = cut_frames + 1;
      if (!quiet) $display("host: frame %0d dropped, %s", frame_count, text);
      log_frame(KIND_CUT, 0, 0, 0);
    end else begin
      error($sformatf("frame %0d: %s", frame_count, text));
      log_frame(KIND_BAD, 0, 0, 0);
    end
  endtask

  task automatic end_frame(input bit clock_stopped);
    integer n, i, length, ip_length, udp_length;
    logic [31:0] crc;
    logic [15:0] ethertype;
    n = frame_bytes;
    if (clock_stopped) begin
      broken("transmit clock stopped inside the frame");
      return;
    end
    if (frame_error) begin
      broken("TX_ER inside the frame");
      return;
    end
    for (i = 0; i < 7; i = i + 1)
      if (frame_byte[i] != 8'h55) begin
        broken($sformatf("preamble byte %0d is %02h", i, frame_byte[i]));
        return;
      end
    if (frame_byte[7] != 8'hD5) begin
      broken($sformatf("SFD is %02h", frame_byte[7]));
      return;
    end
    for (i = 0; i < n - 8; i = i + 1) frame_byte[i] = frame_byte[i + 8];
    length = n - 8;
    if (length < 64 || length > 1518) begin
      broken($sformatf("length %0d bytes", length));
      return;
    end
    crc = 32'hFFFFFFFF;
    for (i = 0; i < length - 4; i = i + 1) crc = crc32_step(crc, frame_byte[i]);
    if (~crc != {frame_byte[length - 1], frame_byte[length - 2], frame_byte[length - 3],
                 frame_byte[length - 4]}) begin
      broken("bad FCS");
      return;
    end
    if (get48(6) != board_mac) begin
      error($sformatf("source MAC %012h, expected %012h", get48(6), board_mac));
      log_frame(KIND_BAD, 0, 0, 0);
      return;
    end
    ethertype = get16(12);

    // ARP reply
    if (ethertype == 16'h0806) begin
      if (length != 64 || get16(14) != 1 || get16(16) != 16'h0800 || get16(18) != 16'h0604
          || get16(20) != 2 || get48(22) != board_mac || get32(28) != board_ip
          || get48(32) != host_mac || get32(38) != host_ip || get48(0) != host_mac) begin
        error("malformed ARP reply");
        log_frame(KIND_BAD, 0, 0, 0);
        return;
      end
      arp_replies = arp_replies + 1;
      log_frame(KIND_ARP, 0, 0, 0);
      return;
    end

    // IPv4
    if (ethertype != 16'h0800) begin
      error($sformatf("ethertype %04h", ethertype));
      log_frame(KIND_BAD, 0, 0, 0);
      return;
    end
    ip_length = get16(16);
    if (frame_byte[14] != 8'h45 || fold(frame_sum(14, 20)) != 16'd0 || (get16(20) & 16'h3FFF) != 0
        || frame_byte[22] == 0 || get32(26) != board_ip
        || length - 4 != (14 + ip_length < 60 ? 60 : 14 + ip_length)) begin
      error($sformatf("IPv4 header %02h, sum %04h, flags %04h, TTL %0d, source %08h, length %0d in a frame of %0d bytes",
                      frame_byte[14], fold(frame_sum(14, 20)), get16(20), frame_byte[22], get32(26),
                      ip_length, length));
      log_frame(KIND_BAD, 0, 0, 0);
      return;
    end

    // echo reply
    if (frame_byte[23] == 8'd1) begin
      if (get48(0) != host_mac || get32(30) != host_ip || frame_byte[34] != 0 || frame_byte[35] != 0
          || fold(frame_sum(34, ip_length - 20)) != 16'd0 || get16(38) != ping_identifier
          || get16(40) != ping_sequence || ip_length != 28 + ping_length) begin
        error("malformed echo reply");
        log_frame(KIND_BAD, 0, 0, 0);
        return;
      end
      for (i = 0; i < ping_length; i = i + 1)
        if (frame_byte[42 + i] != ping_data[i]) begin
          error($sformatf("echo reply data byte %0d differs", i));
          log_frame(KIND_BAD, 0, 0, 0);
          return;
        end
      echo_replies = echo_replies + 1;
      log_frame(KIND_ECHO, {ping_identifier, ping_sequence}, 0, 0);
      return;
    end

    // UDP
    udp_length = get16(38);
    if (frame_byte[23] != 8'd17 || udp_length != ip_length - 20 || (udp_length - 8) % 4 != 0
        || udp_length < 12) begin
      error($sformatf("malformed UDP datagram, protocol %0d, UDP length %0d", frame_byte[23],
                      udp_length));
      log_frame(KIND_BAD, 0, 0, 0);
      return;
    end
    if (get16(34) == REGISTER_PORT) begin
      if (get48(0) != host_mac || get32(30) != host_ip || get16(36) != host_port
          || (get16(40) != 0 && fold(frame_sum(34, udp_length) + board_ip[31:16] + board_ip[15:0]
                                    + host_ip[31:16] + host_ip[15:0] + 17 + udp_length) != 0)) begin
        error("register response with wrong addresses, port or checksum");
        log_frame(KIND_BAD, 0, 0, 0);
        return;
      end
      if (response_fill + (udp_length - 8) / 4 > MAX_RESPONSE_WORDS) begin
        error("response store full");
        return;
      end
      for (i = 0; i < (udp_length - 8) / 4; i = i + 1)
        response_store[response_fill + i] = get32(42 + 4 * i);
      check_response((udp_length - 8) / 4);
      log_frame(KIND_RESPONSE, get32(42), (udp_length - 8) / 4, response_fill);
      response_fill = response_fill + (udp_length - 8) / 4;
      response_count = response_count + 1;
      return;
    end
    if (get16(34) == READOUT_SOURCE_PORT) begin
      if (get48(0) != readout_mac || get32(30) != readout_ip || get16(36) != readout_port
          || get16(40) != 16'd0 || udp_length > 8 + 1404) begin
        error($sformatf("readout datagram to %012h %08h port %0d, UDP checksum %04h, length %0d",
                        get48(0), get32(30), get16(36), get16(40), udp_length));
        log_frame(KIND_BAD, 0, 0, 0);
        return;
      end
      if (get32(42) != datagram_number)
        error($sformatf("readout datagram number %0d, expected %0d", get32(42), datagram_number));
      datagram_number = get32(42) + 1;
      if (readout_fill + (udp_length - 12) / 4 > MAX_READOUT_WORDS) begin
        error("readout store full");
        return;
      end
      for (i = 0; i < (udp_length - 12) / 4; i = i + 1)
        readout_store[readout_fill + i] = get32(46 + 4 * i);
      log_frame(KIND_READOUT, get32(42), (udp_length - 12) / 4, readout_fill);
      hand_over(readout_fill, (udp_length - 12) / 4);
      readout_fill = readout_fill + (udp_length - 12) / 4;
      datagram_count = datagram_count + 1;
      return;
    end
    error($sformatf("UDP datagram from port %0d", get16(34)));
    log_frame(KIND_BAD, 0, 0, 0);
  endtask

  // A response must answer a request that was sent, one status word and one value per command.
  task automatic check_response(input integer words);
    integer n, commands, i;
    logic [31:0] word;
    n = get16(44) & 255;
    commands = sent_commands[n];
    if (get16(42) != 16'h4A46 || sent_number[n] != get16(44) || commands < 0) begin
      error($sformatf("response %08h to no request sent", get32(42)));
      return;
    end
    if (words != 1 + 2 * commands) begin
      error($sformatf("response %08h has %0d words for %0d commands", get32(42), words, commands));
      return;
    end
    for (i = 0; i < commands && i < 64; i = i + 1) begin
      word = get32(46 + 8 * i);
      if (word[31:24] != sent_opcode[64 * n + i] || word[23:8] != 16'd0)
        error($sformatf("response %08h command %0d status word %08h", get32(42), i, word));
    end
  endtask

  // The words of a datagram leave on the readout port 1 ns apart, after the frame has passed
  // its checks, so the testbench sees only whole fragments.
  initial begin
    readout_valid = 1'b0;
    readout_word = 32'd0;
    readout_first = 1'b0;
    readout_last = 1'b0;
  end

  task automatic hand_over(input integer offset, input integer words);
    fork
      begin : strobes
        integer i;
        for (i = 0; i < words; i = i + 1) begin
          readout_word = readout_store[offset + i];
          readout_first = i == 0;
          readout_last = i == words - 1;
          readout_valid = 1'b1;
          #500;
          readout_valid = 1'b0;
          #500;
        end
      end
    join_none
  endtask

  // REQUESTS AND RESPONSES
  task automatic send_request(input [15:0] sequence_number, input integer commands,
                              output integer number);
    build_request(sequence_number, commands);
    queue_frame(0, 1, -1, number);
  endtask

  // Index of the first response at or after index from with this word 0, or -1 when none
  // came within the time-out.
  task automatic wait_response(input [31:0] word0, input integer from, input real timeout,
                               output integer index);
    real limit;
    integer n;
    limit = $realtime + timeout;
    index = -1;
    n = from;
    forever begin
      while (n < frame_count && index < 0) begin
        if (frame_kind[n % MAX_FRAMES] == KIND_RESPONSE && frame_tag[n % MAX_FRAMES] == word0)
          index = n;
        n = n + 1;
      end
      if (index >= 0 || $realtime >= limit) break;
      #(1000);
    end
  endtask

  function automatic [7:0] response_status(input integer index, input integer command);
    response_status = response_store[frame_offset[index % MAX_FRAMES] + 1 + 2 * command][7:0];
  endfunction

  function automatic [7:0] response_opcode(input integer index, input integer command);
    response_opcode = response_store[frame_offset[index % MAX_FRAMES] + 1 + 2 * command][31:24];
  endfunction

  function automatic [31:0] response_value(input integer index, input integer command);
    response_value = response_store[frame_offset[index % MAX_FRAMES] + 2 + 2 * command];
  endfunction

  // One command in its own request with the next sequence number, waiting for the answer.
  // Status 255 means that no response came.
  task automatic access(input [7:0] opcode, input [31:0] address, input [31:0] mask,
                        input [31:0] data, output [7:0] status, output [31:0] value);
    integer number, index, from;
    logic [15:0] sequence_number;
    sequence_number = next_sequence[15:0];
    next_sequence = next_sequence + 1;
    command_opcode[0] = opcode;
    command_address[0] = address;
    command_mask[0] = mask;
    command_data[0] = data;
    from = frame_count;
    send_request(sequence_number, 1, number);
    wait_response({16'h4A46, sequence_number}, from, 1.0e9, index);
    if (index < 0) begin
      status = 8'hFF;
      value = 32'd0;
    end else begin
      status = response_status(index, 0);
      value = response_value(index, 0);
      if (response_opcode(index, 0) != opcode || frame_words[index % MAX_FRAMES] != 3)
        error($sformatf("response to request %0d has opcode %02h and %0d words", sequence_number,
                        response_opcode(index, 0), frame_words[index % MAX_FRAMES]));
    end
  endtask

  task automatic read_register(input [31:0] address, output [7:0] status, output [31:0] value);
    access(8'h01, address, 32'd0, 32'd0, status, value);
  endtask

  task automatic write_register(input [31:0] address, input [31:0] data, output [7:0] status);
    logic [31:0] value;
    access(8'h02, address, 32'd0, data, status, value);
  endtask

  // OTHER FRAMES
  task automatic send_arp_request(input [31:0] target_ip, output integer number);
    build_arp_request(target_ip);
    queue_frame(0, 1, -1, number);
  endtask

  task automatic send_ping(input [15:0] identifier, input [15:0] sequence_number,
                           input integer data_length, output integer number);
    build_ping(identifier, sequence_number, data_length);
    queue_frame(0, 1, -1, number);
  endtask

endmodule
