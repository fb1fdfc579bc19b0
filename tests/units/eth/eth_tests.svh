  // FRAME BUILDERS
  task automatic send_udp_request(input [15:0] number, input integer commands, input [47:0] mac,
                                  input [31:0] ip, input integer port, input integer checksum_mode,
                                  output integer frame);
    host.build_request_words(number, commands, 16'h4A46);
    host.build_udp(mac, ip, port, 4 + 16 * commands, checksum_mode);
    host.queue_frame(0, 1, -1, frame);
  endtask

  // A request that the board must drop before it runs: no response and no register access.
  task automatic expect_dropped(input string what, input [15:0] number, input integer drops,
                                input integer frame_errors, input integer dropped_requests);
    integer executed_before, from;
    executed_before = executed;
    from = host.frame_count;
    wait_idle();
    expect_no_response(number, from, 20.0e6);
    check(executed == executed_before, $sformatf("%s: %0d register commands ran", what, executed - executed_before));
    check_counts(what, drops + frame_errors > 0 ? 0 : -1, frame_errors, drops, dropped_requests);
  endtask

  task automatic expect_runs(input string what, input [15:0] number, input integer from);
    integer index;
    expect_response(number, from, 100.0e6, index);
    wait_idle();
    check_counts(what, 1, 0, 0, 0);
  endtask

  // ARP
  task automatic test_arp();
    integer frame, replies;
    replies = host.arp_replies;
    host.send_arp_request(ip_address, frame);
    wait_idle();
    settle(2000);
    check(host.arp_replies == replies + 1, "no ARP reply to a broadcast request");
    check_counts("ARP request", 1, 0, 0, 0);

    replies = host.arp_replies;
    host.send_arp_request(ip_address + 1, frame);
    wait_idle();
    settle(2000);
    check(host.arp_replies == replies, "ARP reply for another IP address");
    check_counts("ARP request for another address", 0, 0, 1, 0);

    replies = host.arp_replies;
    host.build_arp_request(ip_address);
    host.put48(0, mac_address);
    host.queue_frame(0, 1, -1, frame);
    wait_idle();
    settle(2000);
    check(host.arp_replies == replies + 1, "no ARP reply to a unicast request");
    check_counts("unicast ARP request", 1, 0, 0, 0);

    replies = host.arp_replies;
    host.build_arp_request(ip_address);
    host.put16(20, 16'd2);
    host.queue_frame(0, 1, -1, frame);
    wait_idle();
    settle(2000);
    check(host.arp_replies == replies, "ARP reply to an ARP reply");
    check_counts("ARP reply to the board", 0, 0, 1, 0);

    // a register request still runs after the ARP traffic
    read_check(16'd7, 3);
    check_counts("request after ARP", 1, 0, 0, 0);
  endtask

  // ECHO
  task automatic test_echo();
    integer frame, replies, length, k;
    for (k = 0; k < 4; k = k + 1) begin
      length = k == 0 ? 56 : k == 1 ? 0 : k == 2 ? 1 : 1472;
      replies = host.echo_replies;
      host.send_ping(16'h1234, k, length, frame);
      wait_idle();
      settle(3000);
      check(host.echo_replies == replies + 1, $sformatf("no echo reply to %0d data bytes", length));
      check_counts("echo request", 1, 0, 0, 0);
    end

    replies = host.echo_replies;
    host.build_ping(16'h1234, 9, 56);
    host.put32(30, ip_address + 1);
    host.put16(24, 16'd0);
    host.put16(24, host.fold(host.build_sum(14, 20)));
    host.queue_frame(0, 1, -1, frame);
    wait_idle();
    settle(3000);
    check(host.echo_replies == replies, "echo reply for another IP address");
    check_counts("echo request to another IP", 0, 0, 1, 0);

    host.build_ping(16'h1234, 10, 56);
    host.build_byte[34] = 8'd13;
    host.put16(36, 16'd0);
    host.put16(36, host.fold(host.build_sum(34, 64)));
    host.queue_frame(0, 1, -1, frame);
    wait_idle();
    settle(3000);
    check(host.echo_replies == replies, "reply to an ICMP timestamp request");
    check_counts("ICMP timestamp request", 0, 0, 1, 0);
  endtask

  // BAD FRAMES
  task automatic test_bad_fcs();
    integer frame, from, replies, i;
    command(0, 8'h01, 32'h10, 32'd0, 32'd0);
    host.build_request(16'd100, 1);
    host.queue_frame(1, 1, -1, frame);
    expect_dropped("bad FCS", 16'd100, 0, 1, 0);

    // the same number runs, because the bad frame never ran
    from = host.frame_count;
    send(16'd100, 1, frame);
    expect_runs("request after a bad FCS", 16'd100, from);

    command(0, 8'h01, 32'h10, 32'd0, 32'd0);
    host.build_request(16'd101, 1);
    host.queue_frame(0, 1, 30, frame);
    expect_dropped("RX_ER inside the frame", 16'd101, 0, 1, 0);

    replies = host.arp_replies;
    host.build_arp_request(ip_address);
    host.queue_frame(0, 0, -1, frame);
    wait_idle();
    settle(2000);
    check(host.arp_replies == replies, "ARP reply to a runt frame");
    check_counts("runt ARP request", 0, 1, 0, 0);

    for (i = 0; i < 99; i = i + 1) command(i, 8'h01, 32'h10, 32'd0, 32'd0);
    host.build_request(16'd102, 99);
    host.queue_frame(0, 1, -1, frame);
    expect_dropped("frame of 1634 bytes", 16'd102, 0, 1, 0);

    from = host.frame_count;
    read_check(16'd103, 4);
    check_counts("request after bad frames", 1, 0, 0, 0);
  endtask

  task automatic test_wrong_mac();
    integer frame, from;
    command(0, 8'h01, 32'h14, 32'd0, 32'd0);
    send_udp_request(16'd200, 1, mac_address ^ 48'h1, ip_address, 50000, 0, frame);
    expect_dropped("other MAC", 16'd200, 1, 0, 0);

    send_udp_request(16'd200, 1, 48'h01_00_5E_00_00_01, ip_address, 50000, 0, frame);
    expect_dropped("multicast MAC", 16'd200, 1, 0, 0);

    from = host.frame_count;
    send_udp_request(16'd200, 1, 48'hFFFF_FFFF_FFFF, ip_address, 50000, 0, frame);
    expect_runs("broadcast MAC", 16'd200, from);
  endtask

  task automatic test_ip_checks();
    integer frame, from;
    command(0, 8'h01, 32'h18, 32'd0, 32'd0);

    host.ip_options_words = 1;
    send_udp_request(16'd300, 1, mac_address, ip_address, 50000, 0, frame);
    host.ip_options_words = 0;
    expect_dropped("IPv4 options", 16'd300, 1, 0, 0);

    host.ip_flags_fragment = 16'h2000;
    send_udp_request(16'd300, 1, mac_address, ip_address, 50000, 0, frame);
    expect_dropped("more fragments", 16'd300, 1, 0, 0);

    host.ip_flags_fragment = 16'h0001;
    send_udp_request(16'd300, 1, mac_address, ip_address, 50000, 0, frame);
    expect_dropped("fragment offset", 16'd300, 1, 0, 0);
    host.ip_flags_fragment = 16'h4000;

    host.build_request_words(16'd300, 1, 16'h4A46);
    host.build_udp(mac_address, ip_address, 50000, 20, 0);
    host.build_byte[24] = host.build_byte[24] ^ 8'h01;
    host.queue_frame(0, 1, -1, frame);
    expect_dropped("IPv4 header checksum", 16'd300, 1, 0, 0);

    send_udp_request(16'd300, 1, mac_address, ip_address + 1, 50000, 0, frame);
    expect_dropped("other IP address", 16'd300, 1, 0, 0);

    send_udp_request(16'd300, 1, mac_address, ip_address, 50000, 2, frame);
    expect_dropped("UDP checksum", 16'd300, 1, 0, 0);

    host.build_request_words(16'd300, 1, 16'h4A46);
    host.build_udp(mac_address, ip_address, 50000, 20, 0);
    host.build_byte[23] = 8'd6;
    host.put16(24, 16'd0);
    host.put16(24, host.fold(host.build_sum(14, 20)));
    host.queue_frame(0, 1, -1, frame);
    expect_dropped("TCP", 16'd300, 1, 0, 0);

    // accepted variants
    from = host.frame_count;
    send_udp_request(16'd300, 1, mac_address, ip_address, 50000, 1, frame);
    expect_runs("UDP checksum present", 16'd300, from);

    host.ip_flags_fragment = 16'h0000;
    from = host.frame_count;
    send_udp_request(16'd301, 1, mac_address, ip_address, 50000, 0, frame);
    host.ip_flags_fragment = 16'h4000;
    expect_runs("IPv4 flags clear", 16'd301, from);
  endtask

  task automatic test_udp_port();
    integer frame, from;
    command(0, 8'h01, 32'h1C, 32'd0, 32'd0);
    send_udp_request(16'd400, 1, mac_address, ip_address, 50001, 0, frame);
    expect_dropped("UDP port 50001", 16'd400, 1, 0, 0);
    send_udp_request(16'd400, 1, mac_address, ip_address, 12345, 0, frame);
    expect_dropped("UDP port 12345", 16'd400, 1, 0, 0);
    send_udp_request(16'd400, 1, mac_address, ip_address, 49999, 0, frame);
    expect_dropped("UDP port 49999", 16'd400, 1, 0, 0);
    from = host.frame_count;
    send_udp_request(16'd400, 1, mac_address, ip_address, 50000, 0, frame);
    expect_runs("UDP port 50000", 16'd400, from);
  endtask

  integer malformed_length [0:3];

  task automatic test_malformed();
    integer frame, from, index, i, k;
    for (i = 0; i < 66; i = i + 1) command(i, 8'h01, 4 * (i % 64), 32'd0, 32'd0);

    // payload bytes: header only, one command and a word, one command and two bytes, 65 commands
    malformed_length[0] = 4;
    malformed_length[1] = 24;
    malformed_length[2] = 22;
    malformed_length[3] = 4 + 16 * 65;
    for (k = 0; k < 4; k = k + 1) begin
      host.build_request_words(16'd500, 65, 16'h4A46);
      host.build_udp(mac_address, ip_address, 50000, malformed_length[k], 0);
      host.queue_frame(0, 1, -1, frame);
      expect_dropped($sformatf("request of %0d bytes", malformed_length[k]), 16'd500, 0, 0, 1);
    end

    host.build_request_words(16'd500, 1, 16'h4A47);
    host.build_udp(mac_address, ip_address, 50000, 20, 0);
    host.queue_frame(0, 1, -1, frame);
    expect_dropped("identifier 0x4A47", 16'd500, 0, 0, 1);

    // the largest request runs whole
    from = host.frame_count;
    send(16'd500, 64, frame);
    expect_response(16'd500, from, 100.0e6, index);
    if (index >= 0) begin
      check(host.frame_words[index % host.MAX_FRAMES] == 129,
            $sformatf("response to 64 commands has %0d words", host.frame_words[index % host.MAX_FRAMES]));
      for (i = 0; i < 64; i = i + 1)
        check(host.response_status(index, i) == 0 && host.response_value(index, i) == register_value[i]
              && host.response_opcode(index, i) == 8'h01,
              $sformatf("command %0d of 64 answered %02h %0d %08h", i, host.response_opcode(index, i),
                        host.response_status(index, i), host.response_value(index, i)));
    end
    wait_idle();
    check_counts("request of 64 commands", 1, 0, 0, 0);
  endtask

  // SEQUENCE RULE
  task automatic run_expected(input [15:0] number, input bit runs, input string what);
    integer frame, from;
    from = host.frame_count;
    command(0, 8'h01, 32'h20, 32'd0, 32'd0);
    send(number, 1, frame);
    if (runs) expect_runs(what, number, from);
    else expect_dropped(what, number, 0, 0, 1);
  endtask

  task automatic test_sequence();
    integer frame, from, first, index_a, index_b, index_c;
    run_expected(16'd40000, 1, "first request after the reset");
    run_expected(16'd40000, 0, "duplicate");
    run_expected(16'd40001, 1, "next number");
    run_expected(16'd39990, wrong_rule, "late request");
    run_expected(16'd7233, 1, "32768 ahead");
    run_expected(16'd40002, 0, "32769 ahead");
    run_expected(16'd7233, 0, "duplicate of 7233");

    // reordered on the way
    host.hold_sending = 1'b1;
    command(0, 8'h01, 32'h24, 32'd0, 32'd0);
    from = host.frame_count;
    send(16'd7235, 1, frame);
    send(16'd7234, 1, frame);
    host.hold_sending = 1'b0;
    expect_response(16'd7235, from, 100.0e6, index_a);
    expect_no_response(16'd7234, from, 20.0e6);
    wait_idle();
    check_counts("reordered pair", 2, 0, 0, 1);

    run_expected(16'd40003, 1, "32768 ahead again");
    run_expected(16'd65535, 1, "65535");
    run_expected(16'd0, 1, "wrap to 0");
    run_expected(16'd1, 1, "1 after the wrap");
    run_expected(16'd65535, 0, "65535 after the wrap");

    // The second and third requests arrive while the first runs, in reverse order, so only a
    // check made when each is about to run drops the third.
    from = host.frame_count;
    first = executed;
    command(0, 8'h01, SLOW_ADDRESS, 32'd0, 32'd0);
    send(16'd2, 1, frame);
    host.wait_sent(frame);
    wait (reg_request && reg_address == SLOW_ADDRESS);
    command(0, 8'h01, 32'h28, 32'd0, 32'd0);
    send(16'd4, 1, frame);
    send(16'd3, 1, frame);
    host.wait_sent(frame);
    check(executed == first, "requests ran before the slow command ended");
    expect_response(16'd2, from, 100.0e6, index_a);
    expect_response(16'd4, from, 100.0e6, index_b);
    expect_no_response(16'd3, from, 20.0e6);
    wait_idle();
    check(executed == first + 2, $sformatf("%0d commands ran, expected 2", executed - first));
    check_counts("pair behind a slow request", 3, 0, 0, 1);
  endtask

  // COMMANDS AND RESPONSES
  task automatic test_two_commands();
    integer frame, from, index, first, s;
    from = host.frame_count;
    first = executed;
    command(0, 8'h02, 32'h40, 32'd0, 32'hCAFE_0001);
    command(1, 8'h01, 32'h40, 32'd0, 32'd0);
    send(16'd600, 2, frame);
    expect_response(16'd600, from, 100.0e6, index);
    if (index >= 0)
      check(host.frame_words[index % host.MAX_FRAMES] == 5
            && host.response_opcode(index, 0) == 8'h02 && host.response_status(index, 0) == 0
            && host.response_value(index, 0) == 32'hCAFE_0001
            && host.response_opcode(index, 1) == 8'h01 && host.response_status(index, 1) == 0
            && host.response_value(index, 1) == 32'hCAFE_0001,
            "write then read in one datagram");
    check(executed == first + 2 && executed_address[first % MAX_COMMANDS] == 32'h40
          && executed_opcode[first % MAX_COMMANDS] == 8'h02 && !executed_last[first % MAX_COMMANDS]
          && executed_opcode[(first + 1) % MAX_COMMANDS] == 8'h01 && executed_last[(first + 1) % MAX_COMMANDS]
          && executed_data[first % MAX_COMMANDS] == 32'hCAFE_0001,
          "register bus commands of the pair, order or reg_last");
    wait_idle();
    check_counts("two commands", 1, 0, 0, 0);

    // read-modify-write, then every status of the stub and an unknown opcode
    from = host.frame_count;
    first = executed;
    command(0, 8'h03, 32'h40, 32'h0000_FF00, 32'h1234_5678);
    for (s = 1; s <= 5; s = s + 1) command(s, 8'h01, STATUS_ADDRESS + 4 * s, 32'd0, 32'd0);
    command(6, 8'h07, 32'h40, 32'd0, 32'd0);
    command(7, 8'h01, 32'h40, 32'd0, 32'd0);
    send(16'd601, 8, frame);
    expect_response(16'd601, from, 100.0e6, index);
    if (index >= 0) begin
      check(host.response_status(index, 0) == 0 && host.response_value(index, 0) == 32'hCAFE_0001,
            "read-modify-write returns the value before");
      for (s = 1; s <= 5; s = s + 1)
        check(host.response_status(index, s) == s && host.response_value(index, s) == 0
              && host.response_opcode(index, s) == 8'h01,
              $sformatf("status %0d relayed as %0d", s, host.response_status(index, s)));
      check(host.response_status(index, 6) == 6 && host.response_opcode(index, 6) == 8'h07,
            "unknown opcode");
      check(host.response_value(index, 7) == 32'hCAFE_5601, "read after the read-modify-write");
    end
    check(executed == first + 8 && executed_last[(first + 7) % MAX_COMMANDS]
          && !executed_last[(first + 6) % MAX_COMMANDS], "eight commands with reg_last on the last");
    wait_idle();
    check_counts("eight commands", 1, 0, 0, 0);
  endtask

  task automatic test_retry();
    integer frame, from, index_a, index_b, first;
    first = executed;
    from = host.frame_count;
    command(0, 8'h01, 32'h44, 32'd0, 32'd0);
    send(16'd700, 1, frame);
    expect_response(16'd700, from, 100.0e6, index_a);

    // the network delivers the first send again, then the client retries with a new number
    from = host.frame_count;
    send(16'd700, 1, frame);
    send(16'd701, 1, frame);
    expect_response(16'd701, from, 100.0e6, index_b);
    expect_no_response(16'd700, from, 20.0e6);
    if (index_a >= 0 && index_b >= 0)
      check(host.response_value(index_a, 0) == register_value[17]
            && host.response_value(index_b, 0) == register_value[17], "retried read value");
    wait_idle();
    check(executed == first + 2, $sformatf("%0d reads ran, expected 2", executed - first));
    check_counts("retried read", 3, 0, 0, 1);
  endtask

  integer order_frames [0:15];
  integer command_count [0:15];

  task automatic test_order();
    integer frame, from, index, first, r, i, commands, last_index, n, count;
    logic [15:0] number;
    latency_max = 40;
    from = host.frame_count;
    first = executed;
    host.hold_sending = 1'b1;
    for (r = 0; r < 16; r = r + 1) begin
      commands = 1 + r % 4;
      command_count[r] = commands;
      for (i = 0; i < commands; i = i + 1)
        command(i, i == 0 ? 8'h02 : 8'h01, 32'h80 + 4 * r, 32'd0, 32'h7000_0000 + 256 * r + i);
      send(16'd800 + r, commands, frame);
      order_frames[r] = frame;
    end
    host.hold_sending = 1'b0;
    last_index = -1;
    count = 0;
    for (r = 0; r < 16; r = r + 1) begin
      expect_response(16'd800 + r, from, 200.0e6, index);
      if (index >= 0) begin
        check(index > last_index, $sformatf("response %0d before response %0d", r, r - 1));
        last_index = index;
        for (i = 0; i < command_count[r]; i = i + 1)
          check(host.response_value(index, i) == 32'h7000_0000 + 256 * r,
                $sformatf("request %0d command %0d value %08h", r, i, host.response_value(index, i)));
      end
    end
    wait_idle();

    // each request starts after its frame, and its response after its last command
    n = first;
    for (r = 0; r < 16; r = r + 1) begin
      check(executed_time[n % MAX_COMMANDS] > host.sent_end[order_frames[r] % host.MAX_FRAMES],
            $sformatf("request %0d ran before its frame ended", r));
      n = n + command_count[r];
      number = 16'd800 + r;
      host.wait_response({16'h4A46, number}, from, 0.0, index);
      if (index >= 0)
        check(host.frame_first[index % host.MAX_FRAMES] > executed_done[(n - 1) % MAX_COMMANDS],
              $sformatf("response %0d left before its last command", r));
    end
    check(executed == n, $sformatf("%0d commands ran, expected %0d", executed - first, n - first));
    check_counts("sixteen requests", 16, 0, 0, 0);
    latency_max = 6;
  endtask

  // READOUT
  task automatic drain_readout(input real timeout);
    real limit;
    limit = $realtime + timeout;
    while (fragments_checked < fragments_put && $realtime < limit) begin
      settle(500);
      check_readout();
    end
    check(fragments_checked == fragments_put,
          $sformatf("%0d of %0d fragments arrived", fragments_checked, fragments_put));
  endtask

  task automatic test_readout();
    integer k, sent_before;
    readout_port = 16'd0;
    settle(100);
    put_fragment(17, 1);
    put_fragment(100, 2);
    put_fragment(350, 3);
    settle(20000);
    check(host.datagram_count == 0 && datagrams_sent == 0, "readout datagram sent while READOUT_PORT is 0");

    sent_before = datagrams_sent;
    readout_port = 16'd50100;
    drain_readout(200.0e6);
    for (k = 0; k < 30; k = k + 1) put_fragment(17 + {$random(random_seed)} % 334, 100 + k);
    put_fragment(350, 200);
    put_fragment(17, 201);
    drain_readout(2000.0e6);
    settle(200);
    check(datagrams_sent - sent_before == fragments_put,
          $sformatf("%0d datagram counts for %0d fragments", datagrams_sent - sent_before, fragments_put));
    check(readout_ends_checked == fragments_put, "frag_sending not judged at every datagram end");
    check(!frag_sending, "frag_sending high with the FIFO empty");
  endtask

  // READOUT PORT AT THE GRANT
  // The testbench writes readout_port 1 ps after an edge, as the register's own output would
  // change, so a write in cycle c is first seen by the edge that ends cycle c. Cycle R is the
  // first with the sender's request up and cycle G the first with tx_grant high. The
  // transmitter grants in cycle G - 1 and tests the port in cycle G - 2, so a write of 0 up to
  // cycle G - 2 holds the datagram for the next port, and a later one leaves it to the old
  // port. A first trial without a write measures G - R, and each later trial writes 0 in one
  // cycle from R to G + 2.
  integer port_latency = 0;

  task automatic next_cycle();
    @(posedge clk_eth);
    #1;
  endtask

  task automatic port_trial(input integer trial, input integer offset);
    integer words, sent_before, count_before, frames_before, starts_before, waited, n;
    real    request_before, grant_before, request_time, write_time;
    bit     held;
    logic [15:0] first_port, second_port, expected_port;
    string  what;

    first_port = 16'd50200 + trial[15:0];
    second_port = 16'd50300 + trial[15:0];
    held = offset >= 0 && offset <= port_latency - 2;
    expected_port = held ? second_port : first_port;
    if (offset < 0) what = "no write";
    else what = $sformatf("port 0 in cycle R + %0d", offset);
    $display("%s trial %0d, %s, expected port %0d", test_name, trial, what, expected_port);

    // fresh fragment behind the first port
    next_cycle();
    readout_port = first_port;
    host.readout_port = expected_port + (wrong_readout_port ? 1 : 0);
    host.datagram_number = trial;
    settle(20);
    fragments_checked = fragments_put;
    readout_frames_seen = host.frame_count;
    sent_before = datagrams_sent;
    count_before = host.datagram_count;
    frames_before = host.frame_count;
    request_before = readout_request_time;
    grant_before = readout_grant_time;
    words = 24 + 61 * trial;
    put_fragment(words, 700 + trial);

    waited = 0;
    while (readout_request_time == request_before && waited < 5000) begin
      next_cycle();
      waited = waited + 1;
    end
    if (readout_request_time == request_before) begin
      error($sformatf("%s: no readout request within 5000 cycles", what));
      return;
    end
    request_time = readout_request_time;

    // write of 0
    write_time = -1.0;
    if (offset >= 0) begin
      repeat (offset) next_cycle();
      readout_port = 16'd0;
      write_time = $realtime;
    end

    // Held for 6 us, longer than the datagram itself, so one sent to port 0 would also have
    // reached the host's log.
    if (held) begin
      starts_before = transmit_starts;
      settle(750);
      check(transmit_starts == starts_before && host.frame_count == frames_before,
            $sformatf("%s: a frame started at the pins while READOUT_PORT was 0", what));
      check(host.datagram_count == count_before && datagrams_sent == sent_before,
            $sformatf("%s: %0d datagrams at the host, %0d counted while READOUT_PORT was 0", what,
                      host.datagram_count - count_before, datagrams_sent - sent_before));
      next_cycle();
      readout_port = second_port;
    end

    drain_readout(200.0e6);
    settle(500);
    check(host.frame_count == frames_before + 1
          && host.frame_kind[frames_before % host.MAX_FRAMES] == host.KIND_READOUT,
          $sformatf("%s: %0d frames at the host, expected one readout datagram to port %0d", what,
                    host.frame_count - frames_before, expected_port));
    for (n = frames_before; n < host.frame_count; n = n + 1)
      if (host.frame_kind[n % host.MAX_FRAMES] == host.KIND_READOUT)
        check(host.frame_tag[n % host.MAX_FRAMES] == trial,
              $sformatf("%s: datagram number %0d, expected %0d", what, host.frame_tag[n % host.MAX_FRAMES],
                        trial));
    check(host.datagram_count == count_before + 1 && datagrams_sent == sent_before + 1,
          $sformatf("%s: %0d datagrams at the host, %0d counted, expected one", what,
                    host.datagram_count - count_before, datagrams_sent - sent_before));

    if (offset < 0) begin
      port_latency = readout_grant_time == grant_before ? 0
                   : eth_cycle(readout_grant_time) - eth_cycle(request_time);
      check(port_latency >= 2 && port_latency < 10,
            $sformatf("request to grant measured as %0d cycles, the writes cannot be timed", port_latency));
    end
    $display("%s trial %0d: request in cycle %0d, port 0 from cycle %0d, grant in cycle %0d", test_name,
             trial, eth_cycle(request_time), write_time < 0.0 ? -1 : eth_cycle(write_time),
             readout_grant_time == grant_before ? -1 : eth_cycle(readout_grant_time));
  endtask

  task automatic test_readout_port();
    integer offset;
    port_trial(0, -1);
    if (port_latency >= 2 && port_latency < 10)
      for (offset = 0; offset <= port_latency + 2; offset = offset + 1) port_trial(offset + 1, offset);
  endtask

  // PROC RESET DURING A DATAGRAM
  // Each trial raises proc_reset in the stub at a chosen cycle and holds it for at least
  // 1 us. A fragment whose datagram has not been requested, or whose request waits on a port
  // of 0, must be given up: frag_sending falls within two cycles of frag_flush, and no
  // datagram leaves or is counted. A datagram requested with a port that is not 0 must be sent
  // whole. The fragments behind it are lost with the read side reset, and a fragment put after
  // the release must be the next datagram.
  integer trial_sent, trial_count, trial_starts, trial_frames, trial_echoes, flush_trials = 0;
  integer request_latency = 0;

  task automatic trial_begin(input string what);
    $display("%s: %s", test_name, what);
    next_cycle();
    readout_port = 16'd50100;
    settle(20);
    check_readout();
    fragments_checked = fragments_put;
    readout_frames_seen = host.frame_count;
    trial_sent = datagrams_sent;
    trial_count = host.datagram_count;
    trial_starts = transmit_starts;
    trial_frames = host.frame_count;
    trial_echoes = host.echo_replies;
  endtask

  // The stub raises frag_flush at the edge that ends this cycle.
  task automatic raise_flush();
    proc_reset = 1'b1;
    flush_trials = flush_trials + 1;
  endtask

  // A trial that keeps no datagram calls this in the cycle of its last step, the flush or the
  // port write, so that frag_sending is timed from the cycle in which that step is first seen.
  task automatic trial_end(input string what, input integer kept);
    integer sending_cycles, waited;
    if (kept == 0) begin
      next_cycle();
      sending_cycles = 0;
      while (frag_sending && sending_cycles < 100) begin
        next_cycle();
        sending_cycles = sending_cycles + 1;
      end
      check(sending_cycles <= 2, $sformatf("%s: frag_sending high for %0d cycles with frag_flush", what,
                                           sending_cycles));
      $display("%s: %s, frag_sending high for %0d cycles with frag_flush", test_name, what, sending_cycles);
    end

    // read side reset, then the release
    waited = 0;
    while (read_state != READ_RESET && waited < 20000) begin
      next_cycle();
      waited = waited + 1;
    end
    check(read_state == READ_RESET, $sformatf("%s: frag_sending still high 20000 cycles after frag_flush", what));
    settle(125);
    next_cycle();
    proc_reset = 1'b0;
    publish_stop = 1 << 30;
    publish_steady = 1'b0;
    wait (read_state == READ_RUNNING);
    settle(50);

    // A fragment that was given up must not leave when the port is written again.
    next_cycle();
    readout_port = 16'd50100;
    settle(1000);
    waited = 0;
    while (host.frame_count - trial_frames < transmit_starts - trial_starts && waited < 5000) begin
      next_cycle();
      waited = waited + 1;
    end
    check(host.datagram_count - trial_count == kept && datagrams_sent - trial_sent == kept
          && transmit_starts - trial_starts == kept + host.echo_replies - trial_echoes,
          $sformatf("%s: %0d frames started, %0d datagrams at the host, %0d counted, expected %0d datagrams",
                    what, transmit_starts - trial_starts, host.datagram_count - trial_count,
                    datagrams_sent - trial_sent, kept));
    check_readout();
    fragments_checked = fragments_put;
    readout_frames_seen = host.frame_count;

    // fragment after the release
    put_fragment(33 + 7 * flush_trials, 900 + flush_trials);
    drain_readout(200.0e6);
    settle(200);
    check(host.datagram_count - trial_count == kept + 1 && datagrams_sent - trial_sent == kept + 1,
          $sformatf("%s: %0d datagrams at the host, %0d counted, expected %0d", what,
                    host.datagram_count - trial_count, datagrams_sent - trial_sent, kept + 1));
    check(!frag_sending, $sformatf("%s: frag_sending high with the FIFO empty", what));
    $display("%s: %s, %0d datagrams before the release and 1 after", test_name, what,
             host.datagram_count - trial_count - 1);
  endtask

  // returns in the cycle in which the sender's next request is first up
  task automatic wait_request(input string what, output bit seen);
    real previous;
    integer waited;
    previous = readout_request_time;
    waited = 0;
    while (readout_request_time == previous && waited < 5000) begin
      next_cycle();
      waited = waited + 1;
    end
    seen = readout_request_time != previous;
    check(seen, $sformatf("%s: no readout request within 5000 cycles", what));
  endtask

  // The last word of the fragment is held back, so the sender waits in PUBLISH for as long as
  // the trial needs. The port is written in cycle c, frag_sending rises in c + 1 and the flush
  // in c + 1 + k.
  task automatic flush_in_publish(input integer k);
    integer n;
    string what;
    what = $sformatf("flush %0d cycles after frag_sending rose", k);
    trial_begin(what);
    readout_port = 16'd0;
    publish_stop = fifo_written + 40;
    put_fragment(40, 800 + k);
    put_fragment(17, 850 + k);
    wait (fifo_published == publish_stop);
    settle(10);

    next_cycle();
    readout_port = 16'd50100;
    for (n = 0; n < k; n = n + 1) begin
      next_cycle();
      if (n == 0) check(frag_sending, $sformatf("%s: frag_sending low a cycle after the port write", what));
    end
    raise_flush();
    trial_end(what, 0);
  endtask

  // The held-back word is released in cycle c, and the request is first up request_latency
  // cycles later, in cycle R.
  task automatic measure_request();
    integer release_cycle;
    bit seen;
    trial_begin("request timing");
    publish_steady = 1'b1;
    publish_stop = fifo_written + 60;
    put_fragment(60, 860);
    wait (fifo_published == publish_stop && frag_sending);
    settle(20);
    next_cycle();
    publish_stop = 1 << 30;
    release_cycle = eth_cycle($realtime);
    wait_request("request timing", seen);
    if (seen) request_latency = eth_cycle(readout_request_time) - release_cycle;
    check(request_latency >= 2 && request_latency < 10,
          $sformatf("release to request measured as %0d cycles, the flushes cannot be timed", request_latency));
    $display("%s: request %0d cycles after the release of the last word", test_name, request_latency);
    drain_readout(200.0e6);
    publish_steady = 1'b0;
  endtask

  // The flush is high from cycle R + j. Up to R - 1 the fragment is given up, and from R on
  // the request stands and the datagram is sent.
  task automatic flush_at_request(input integer j);
    string what;
    what = $sformatf("flush from cycle R %s %0d", j < 0 ? "-" : "+", j < 0 ? -j : j);
    trial_begin(what);
    publish_steady = 1'b1;
    publish_stop = fifo_written + 60;
    put_fragment(60, 861 + j);
    put_fragment(17, 871 + j);
    wait (fifo_published == publish_stop && frag_sending);
    settle(20);

    next_cycle();
    publish_stop = 1 << 30;
    repeat (request_latency + j - 1) next_cycle();
    raise_flush();
    trial_end(what, j >= 0);
  endtask

  // The port is written 0 in cycle R + offset and the flush raised in cycle R + raise_at. The
  // transmitter is idle, so it grants the request unless the write comes in cycle R.
  task automatic flush_with_port(input integer offset, input integer raise_at);
    integer n;
    bit seen;
    string what;
    what = $sformatf("port 0 in cycle R + %0d, flush raised in cycle R + %0d", offset, raise_at);
    trial_begin(what);
    put_fragment(30, 880 + offset);
    put_fragment(17, 890 + offset);
    wait_request(what, seen);
    if (!seen) return;

    for (n = 0; n <= offset || n <= raise_at; n = n + 1) begin
      if (n > 0) next_cycle();
      if (n == offset) readout_port = 16'd0;
      if (n == raise_at) raise_flush();
    end
    trial_end(what, offset > 0);
  endtask

  // An echo reply of 1514 bytes holds the transmitter while the request waits with its port.
  // With port_zero the port is written 0 later in the wait, which holds the datagram, so the
  // flush gives it up.
  task automatic flush_behind_frame(input bit port_zero);
    integer frame;
    real grant_before;
    bit seen;
    string what;
    what = port_zero ? "flush while the request waits behind an echo reply, then port 0"
                     : "flush while the request waits behind an echo reply";
    trial_begin(what);
    grant_before = readout_grant_time;
    host.send_ping(16'h77, 16'd1, 1472, frame);
    wait (transmit_starts > trial_starts);
    put_fragment(30, 910 + port_zero);
    put_fragment(17, 920 + port_zero);
    wait_request(what, seen);
    if (!seen) return;
    settle(20);
    next_cycle();
    raise_flush();
    if (port_zero) begin
      settle(50);
      next_cycle();
      readout_port = 16'd0;
    end
    check(host.echo_replies == trial_echoes && readout_grant_time == grant_before,
          $sformatf("%s: the echo reply ended before the flush", what));
    trial_end(what, !port_zero);
    check(host.echo_replies == trial_echoes + 1, $sformatf("%s: no echo reply", what));
  endtask

  task automatic flush_on_wire();
    string what;
    what = "flush during a datagram on the wire";
    trial_begin(what);
    put_fragment(350, 930);
    put_fragment(17, 931);
    wait (transmit_starts > trial_starts);
    settle(300);
    next_cycle();
    raise_flush();
    trial_end(what, 1);
  endtask

  task automatic test_frag_flush();
    integer k;
    for (k = 0; k <= 7; k = k + 1) flush_in_publish(k);
    flush_in_publish(40);
    measure_request();
    for (k = -1; k <= 1; k = k + 1) flush_at_request(k);
    flush_with_port(0, 0);
    flush_with_port(0, 50);
    flush_with_port(1, 0);
    flush_with_port(1, 1);
    flush_with_port(2, 0);
    flush_with_port(3, 0);
    flush_behind_frame(0);
    flush_behind_frame(1);
    flush_on_wire();
    check(read_resets == flush_trials, $sformatf("%0d read side resets for %0d flushes", read_resets, flush_trials));
  endtask

  // TRANSMIT ARBITRATION
  // While a long datagram is on the wire an ARP request and a register request arrive, so both
  // replies wait when it ends and must leave before the next datagram.
  task automatic test_arbitration();
    integer k, frame, n, datagram, from, replies, seen, found;
    readout_port = 16'd50100;
    for (k = 0; k < 3; k = k + 1) begin
      datagram = host.datagram_count;
      put_fragment(350, 300 + 3 * k);
      put_fragment(350, 301 + 3 * k);
      put_fragment(350, 302 + 3 * k);
      wait (host.datagram_count > datagram);
      from = host.frame_count;
      replies = host.arp_replies;
      if (k != 1) host.send_arp_request(ip_address, frame);
      command(0, 8'h01, 32'h48, 32'd0, 32'd0);
      send(16'd900 + k, 1, frame);
      if (k == 2) host.send_ping(16'h55, 16'h1, 56, frame);
      wait (host.datagram_count > datagram + 2);
      settle(500);

      // the frames after the datagram during which the requests arrived
      seen = 0;
      found = 0;
      for (n = from; n < host.frame_count && found < 3; n = n + 1) begin
        if (host.frame_kind[n % host.MAX_FRAMES] == host.KIND_READOUT) begin
          seen = seen + 1;
          if (seen == 2) begin
            check(found == (k == 1 ? 1 : 2), $sformatf("round %0d: a readout datagram left ahead of a waiting reply", k));
            found = 3;
          end
        end else if (host.frame_kind[n % host.MAX_FRAMES] == host.KIND_ARP) begin
          check(found == 0, $sformatf("round %0d: ARP reply after the register response", k));
          found = found + 1;
        end else if (host.frame_kind[n % host.MAX_FRAMES] == host.KIND_RESPONSE) begin
          found = k == 1 ? 1 : 2;
        end
      end
      check(found == 3, $sformatf("round %0d: replies or the next datagram missing", k));
    end
    drain_readout(2000.0e6);
    wait_idle();
    check(host.echo_replies == 1, "no echo reply during the readout");
  endtask

  // RESETS
  // The first receive reset cuts a frame under way. The frame whose preamble starts as the
  // hold ends must be taken.
  task automatic test_rx_reset();
    integer frame, from, k;
    readout_port = 16'd50100;
    for (k = 0; k < 6; k = k + 1) put_fragment(200, 400 + k);

    for (k = 0; k < 3; k = k + 1) begin
      command(0, 8'h01, 32'h4C, 32'd0, 32'd0);
      from = host.frame_count;
      send(16'd1000 + 2 * k, 1, frame);
      wait (host.sent_count == frame && host.queue_read == frame);
      #(host.receive_period * (10 + 8 * k));
      @(posedge clk_eth);
      rx_hold = 1'b1;
      settle(40);
      check(rx_in_reset, "rx_in_reset low while RESET bit 6 holds eth_rx");
      host.hold_sending = 1'b1;
      command(0, 8'h01, 32'h50, 32'd0, 32'd0);
      send(16'd1001 + 2 * k, 1, frame);
      wait (host.sent_count == frame);
      if (k == 0) begin
        rx_hold = 1'b0;
        host.hold_sending = 1'b0;
      end else begin
        rx_hold = 1'b0;
        wait (!rx_in_reset);
        host.hold_sending = 1'b0;
      end
      expect_response(16'd1001 + 2 * k, from, 100.0e6, frame);
      expect_no_response(16'd1000 + 2 * k, from, 0.0);
      wait_idle();
      check_counts($sformatf("receive reset %0d", k), 1, 0, 0, 0);
    end

    // clock watchdog
    command(0, 8'h01, 32'h54, 32'd0, 32'd0);
    from = host.frame_count;
    send(16'd1010, 1, frame);
    wait (host.queue_read == frame && host.sent_count == frame);
    #(host.receive_period * 30);
    host.receive_clock_stopped = 1'b1;
    settle(300);
    check(rx_in_reset, "receive clock stopped for 300 cycles without a reset");
    host.receive_clock_stopped = 1'b0;
    wait (host.sent_count > frame);
    host.hold_sending = 1'b1;
    send(16'd1011, 1, frame);
    wait (!rx_in_reset);
    host.hold_sending = 1'b0;
    expect_response(16'd1011, from, 100.0e6, frame);
    expect_no_response(16'd1010, from, 0.0);
    wait_idle();
    check_counts("receive clock watchdog", 1, 0, 0, 0);
    drain_readout(1000.0e6);
  endtask

  // The eth reset cuts a readout datagram and a running request. The FIFO stub takes the
  // reset too, publishes again from the first cycle after it, and the next request may carry
  // any number.
  task automatic test_eth_reset();
    integer frame, from, k, datagram, index;
    real last_edge;
    readout_port = 16'd50100;
    run_expected(16'd2000, 1, "request before the reset");
    for (k = 0; k < 4; k = k + 1) put_fragment(350, 500 + k);
    datagram = host.datagram_count;
    wait (host.datagram_count > datagram);
    #(3000.0e3);

    command(0, 8'h01, SLOW_ADDRESS, 32'd0, 32'd0);
    send(16'd2001, 1, frame);
    host.wait_sent(frame);
    settle(100);
    host.cut_allowed = 1'b1;
    expected_cuts = 1;
    eth_reset_request = 1'b1;
    settle(50);
    last_edge = host.last_txc_edge;
    settle(40);
    check(host.last_txc_edge == last_edge, "rgmii_txc runs in the eth reset");
    check(rgmii_tx_ctl == 1'b0, "transmitting in the eth reset");
    check(rx_in_reset, "eth_rx not held in the eth reset");
    check_readout();
    fragments_checked = fragments_put;
    readout_frames_seen = host.frame_count;
    host.datagram_count = 0;
    host.datagram_number = 0;
    host.hold_sending = 1'b1;
    for (k = 0; k < 3; k = k + 1) put_fragment(17 + 100 * k, 600 + k);
    command(0, 8'h01, 32'h58, 32'd0, 32'd0);
    send(16'd5, 1, frame);
    mark_counts();
    eth_reset_request = 1'b0;
    wait (!rst_eth);
    settle(100);
    host.cut_allowed = 1'b0;
    check(host.cut_frames == 1, $sformatf("%0d frames cut by the eth reset, expected 1", host.cut_frames));
    wait (!rx_in_reset);
    from = host.frame_count;
    host.hold_sending = 1'b0;
    expect_response(16'd5, from, 100.0e6, index);
    expect_no_response(16'd2001, 0, 0.0);
    drain_readout(1000.0e6);
    wait_idle();
    check_counts("request after the eth reset", 1, 0, 0, 0);
  endtask

  // ADDRESS CHANGE
  task automatic test_address();
    integer frame, from, index, replies;
    logic [47:0] old_mac;
    logic [31:0] old_ip;
    old_mac = mac_address;
    old_ip = ip_address;
    from = host.frame_count;
    command(0, 8'h01, SLOW_ADDRESS, 32'd0, 32'd0);
    send(16'd3000, 1, frame);
    wait (reg_request && reg_address == SLOW_ADDRESS);
    mac_address = 48'h02_12_34_56_78_9A;
    ip_address = 32'h0A00_0005;
    expect_response(16'd3000, from, 100.0e6, index);
    wait_idle();
    check_counts("request before the address change", 1, 0, 0, 0);

    host.board_mac = mac_address;
    host.board_ip = ip_address;
    command(0, 8'h01, 32'h5C, 32'd0, 32'd0);
    send_udp_request(16'd3001, 1, old_mac, old_ip, 50000, 0, frame);
    expect_dropped("request to the old address", 16'd3001, 1, 0, 0);
    from = host.frame_count;
    send(16'd3001, 1, frame);
    expect_runs("request to the new address", 16'd3001, from);
    replies = host.arp_replies;
    host.send_arp_request(ip_address, frame);
    wait_idle();
    settle(2000);
    check(host.arp_replies == replies + 1, "no ARP reply for the new address");
    check_counts("ARP for the new address", 1, 0, 0, 0);
  endtask

  // FLOOD
  // Requests arrive back to back while slow commands run, so the receive buffer fills. Every
  // frame is either taken and answered or counted as dropped, and the port recovers.
  task automatic test_flood();
    integer frame, from, k, i, index, answered, last_index;
    slow_cycles = 200;
    from = host.frame_count;
    host.hold_sending = 1'b1;
    for (k = 0; k < 40; k = k + 1) begin
      for (i = 0; i < 16; i = i + 1) command(i, 8'h01, i == 0 ? SLOW_ADDRESS : 4 * i, 32'd0, 32'd0);
      send(16'd5000 + k, 16, frame);
    end
    host.hold_sending = 1'b0;
    wait_idle();
    settle(100000);
    answered = 0;
    last_index = -1;
    for (k = 0; k < 40; k = k + 1) begin
      host.wait_response({16'h4A46, 16'd5000 + k[15:0]}, from, 0.0, index);
      if (index >= 0) begin
        check(index > last_index, $sformatf("response to request %0d out of order", 5000 + k));
        last_index = index;
        answered = answered + 1;
      end
    end
    check(rx_frames - base_frames == answered && rx_drops - base_drops == 40 - answered
          && rx_errors == base_errors && request_drops == base_request_drops,
          $sformatf("%0d answered, counts frame %0d drop %0d error %0d request drop %0d", answered,
                    rx_frames - base_frames, rx_drops - base_drops, rx_errors - base_errors,
                    request_drops - base_request_drops));
    check(answered > 0 && answered < 40, $sformatf("%0d of 40 requests answered, the buffer never filled", answered));
    mark_counts();
    slow_cycles = 3000;
    read_check(16'd5100, 5);
    check_counts("request after the flood", 1, 0, 0, 0);
  endtask

  task automatic run_test(input string name);
    if (name == "arp") test_arp();
    else if (name == "echo") test_echo();
    else if (name == "bad_fcs") test_bad_fcs();
    else if (name == "wrong_mac") test_wrong_mac();
    else if (name == "ip_checks") test_ip_checks();
    else if (name == "udp_port") test_udp_port();
    else if (name == "malformed") test_malformed();
    else if (name == "sequence") test_sequence();
    else if (name == "two_commands") test_two_commands();
    else if (name == "retry") test_retry();
    else if (name == "order") test_order();
    else if (name == "readout") test_readout();
    else if (name == "readout_port") test_readout_port();
    else if (name == "frag_flush") test_frag_flush();
    else if (name == "arbitration") test_arbitration();
    else if (name == "rx_reset") test_rx_reset();
    else if (name == "eth_reset") test_eth_reset();
    else if (name == "address") test_address();
    else if (name == "flood") test_flood();
    else error($sformatf("unknown test %s", name));
  endtask
