  // The seed of $random must be a static variable, because Icarus fails on an automatic one.
  integer random_seed = 3;

  // REGISTER MAP
  localparam integer RO = 0, RW = 1, W1C = 2, WP = 3;
  localparam integer ETH = 0, PROC = 1, BUNCH = 2;
  localparam integer MAPPED = 64;

  integer      map_address [0:MAPPED-1];
  integer      map_width [0:MAPPED-1];
  logic [31:0] map_reset [0:MAPPED-1];
  integer      map_access [0:MAPPED-1];
  integer      map_domain [0:MAPPED-1];
  string       map_name [0:MAPPED-1];
  integer      mapped = 0;

  task automatic add(input integer address, input string name, input integer width,
                     input [31:0] reset_value, input integer access, input integer domain);
    map_address[mapped] = address;
    map_name[mapped] = name;
    map_width[mapped] = width;
    map_reset[mapped] = reset_value;
    map_access[mapped] = access;
    map_domain[mapped] = domain;
    mapped = mapped + 1;
  endtask

  initial begin
    add(12'h000, "BOARD_ID", 32, 32'h4A460001, RO, ETH);
    add(12'h004, "GEO_ADDR", 6, GEO, RO, ETH);
    add(12'h008, "MAC_HIGH", 16, 0, RW, ETH);
    add(12'h00C, "MAC_LOW", 32, 0, RW, ETH);
    add(12'h010, "IP_ADDRESS", 32, 0, RW, ETH);
    add(12'h014, "READOUT_MAC_HIGH", 16, 0, RW, ETH);
    add(12'h018, "READOUT_MAC_LOW", 32, 0, RW, ETH);
    add(12'h01C, "READOUT_IP", 32, 0, RW, ETH);
    add(12'h020, "READOUT_PORT", 16, 0, RW, ETH);
    add(12'h030, "COMMAND", 2, 0, WP, ETH);
    add(12'h034, "RESET", 8, 0, RW, ETH);
    add(12'h038, "PHY_CONTROL", 1, 0, RW, ETH);
    add(12'h03C, "MDIO_ACCESS", 32, 0, RW, ETH);
    add(12'h100, "SEED_THRESHOLD", 12, 16, RW, ETH);
    add(12'h104, "FRAME_PHASE", 5, 0, RW, ETH);
    add(12'h108, "BCR_VALUE", 12, 0, RW, ETH);
    add(12'h10C, "LINK_ENABLE", 20, 32'hFFFFF, RW, ETH);
    add(12'h110, "ACCEPT_LATENCY", 9, 100, RW, ETH);
    add(12'h114, "TTYPE_TIMEOUT", 16, 512, RW, ETH);
    add(12'h118, "TTYPE_DEFAULT", 8, 0, RW, ETH);
    add(12'h11C, "BUSY_EVENTS", 5, 8, RW, ETH);
    add(12'h120, "BUSY_WORDS_ON", 12, 1024, RW, ETH);
    add(12'h124, "BUSY_WORDS_OFF", 12, 512, RW, ETH);
    add(12'h128, "JET_CAP", 4, 12, RW, ETH);
    add(12'h12C, "READOUT_MODE", 2, 0, RW, ETH);
    add(12'h130, "SOURCE_ID", 32, 0, RW, ETH);
    add(12'h134, "RUN_NUMBER", 32, 0, RW, ETH);
    add(12'h200, "STATUS", 15, 0, RO, ETH);
    add(12'h204, "STICKY", 17, 1, W1C, ETH);
    add(12'h208, "LINK_LOCKED", 20, 0, RO, PROC);
    add(12'h20C, "ROW_ERRORS", 20, 0, W1C, ETH);
    add(12'h210, "L1ID", 32, 0, RO, PROC);
    add(12'h220, "EVENT_COUNT", 32, 0, RO, PROC);
    add(12'h224, "ACCEPT_COUNT", 32, 0, RO, PROC);
    add(12'h228, "OWN_ACCEPT_COUNT", 32, 0, RO, PROC);
    add(12'h22C, "OWN_ACCEPT_IGNORED", 32, 0, RO, PROC);
    add(12'h230, "FRAGMENT_COUNT", 32, 0, RO, PROC);
    add(12'h234, "DATAGRAM_COUNT", 32, 0, RO, ETH);
    add(12'h238, "OVERFLOW_COUNT", 32, 0, RO, PROC);
    add(12'h23C, "ECR_DISCARD_COUNT", 32, 0, RO, PROC);
    add(12'h240, "TTYPE_TIMEOUT_COUNT", 32, 0, RO, PROC);
    add(12'h244, "TTYPE_LATE_COUNT", 32, 0, RO, PROC);
    add(12'h248, "TTYPE_SPARE_COUNT", 32, 0, RO, PROC);
    add(12'h24C, "TTYPE_LOST_COUNT", 32, 0, RO, PROC);
    add(12'h250, "ROW_FAIL_COUNT", 32, 0, RO, PROC);
    add(12'h254, "BUSY_CYCLES", 32, 0, RO, PROC);
    add(12'h260, "BCR_COUNT", 16, 0, RO, BUNCH);
    add(12'h264, "ECR_COUNT", 16, 0, RO, BUNCH);
    add(12'h268, "TTYPE_COUNT", 16, 0, RO, BUNCH);
    add(12'h26C, "RESERVED_COUNT", 16, 0, RO, BUNCH);
    add(12'h270, "PARITY_ERROR_COUNT", 16, 0, RO, BUNCH);
    add(12'h280, "RX_FRAME_COUNT", 32, 0, RO, ETH);
    add(12'h284, "RX_ERROR_COUNT", 32, 0, RO, ETH);
    add(12'h288, "RX_DROP_COUNT", 32, 0, RO, ETH);
    add(12'h28C, "REQUEST_DROP_COUNT", 32, 0, RO, ETH);
    add(12'h300, "FLASH_ADDRESS", 24, 0, RW, ETH);
    add(12'h304, "FLASH_COMMAND", 3, 0, WP, ETH);
    add(12'h308, "FLASH_STATUS", 3, 0, RO, ETH);
    if ($test$plusargs("wrong_reset_value")) map_reset[13] = 17;
  end

  function automatic integer map_index(input integer address);
    integer i;
    map_index = -1;
    for (i = 0; i < mapped; i = i + 1)
      if (map_address[i] == address) map_index = i;
    if (address >= 12'h400 && address <= 12'h4FC && address % 4 == 0) map_index = MAPPED;
  endfunction

  // proc counter index of a register, or -1
  function automatic integer proc_counter(input integer address);
    proc_counter = -1;
    if (address >= 12'h220 && address <= 12'h254 && address != 12'h234)
      proc_counter = address == 12'h220 ? 0 : address == 12'h224 ? 1 : address == 12'h228 ? 2
                   : address == 12'h22C ? 3 : address == 12'h230 ? 4 : (address - 12'h238) / 4 + 5;
  endfunction

  // bunch counter index of a register, or -1
  function automatic integer bunch_counter(input integer address);
    bunch_counter = address >= 12'h260 && address <= 12'h270 ? (address - 12'h260) / 4 : -1;
  endfunction

  // Expected proc settings after writes, in the order of the settings monitor.
  function automatic [174:0] settings_of(input [11:0] seed, input [4:0] phase, input [19:0] links,
                                         input [8:0] latency, input [15:0] timeout,
                                         input [7:0] default_type, input [4:0] events,
                                         input [11:0] words_on, input [11:0] words_off,
                                         input [3:0] cap, input [1:0] mode, input [31:0] source,
                                         input [31:0] run);
    settings_of = {GEO, seed, phase, links, latency, timeout, default_type, events, words_on,
                   words_off, cap, mode, source, run};
  endfunction

  // RESET VALUES AND ADDRESS DECODE
  task automatic test_reset_values();
    integer i, address, k;
    logic [7:0] status;
    logic [31:0] value;
    settle(400);
    for (i = 0; i < mapped; i = i + 1) begin
      read(map_address[i], status, value);
      if (map_address[i] == 12'h200 || map_domain[i] != ETH && map_address[i] != 12'h208
          && map_address[i] != 12'h210) begin
        // STATUS and running counters are judged elsewhere
        check(status == 0, $sformatf("%s answers status %0d", map_name[i], status));
      end else if (map_address[i] == 12'h208) begin
        check(status == 0 && value == {12'd0, link_locked}, $sformatf("LINK_LOCKED reads %08h", value));
      end else if (map_address[i] != 12'h210) begin
        check(status == 0 && value == map_reset[i],
              $sformatf("%s after the eth reset: status %0d value %08h, expected %08h", map_name[i],
                        status, value, map_reset[i]));
      end
    end
    for (k = 0; k < 64; k = k + 1) expect_read(12'h400 + 4 * k, 0, 0, "FLASH_BUFFER");

    // holes of the map, the word past the buffer and far addresses
    for (address = 0; address < 12'h400; address = address + 4)
      if (map_index(address) < 0) expect_read(address, 2, 0, $sformatf("hole %03h", address));
    expect_read(32'h500, 2, 0, "past the buffer");
    expect_read(32'h1000, 2, 0, "0x1000");
    expect_read(32'h8000_0000, 2, 0, "0x80000000");
    expect_write(32'h040, 32'h1, 2, 0, "write to a hole");

    // network addresses and proc settings at their defaults
    check(mac_address == {40'h024A460000, 2'b00, GEO}, $sformatf("MAC address %012h", mac_address));
    check(ip_address == {24'hC0A801, 8'd100 + GEO}, $sformatf("IP address %08h", ip_address));
    check(readout_port == 0 && readout_mac == 0 && readout_ip == 0, "readout destination not 0");
    check(settings == settings_of(16, 0, 20'hFFFFF, 100, 512, 0, 8, 1024, 512, 12, 0, 0, 0),
          $sformatf("proc settings %h after reset", settings));
    check(bcr_value == 0, "BCR_VALUE in bunch not 0");
    check(reset_hold == 0, "a domain held after reset");
    check(reconfig_n == 1'b1, "reconfig_n low");
    check(flash_cs_n == 1'b1, "flash selected after reset");
  endtask

  // STATUS CODES
  task automatic test_status_codes();
    logic [7:0] status;
    logic [31:0] value;
    expect_read(12'h000, 0, 32'h4A460001, "status 0");

    // status 1: proc and bunch registers while their domain is in reset
    proc_reset_request = 1'b1;
    settle(10);
    expect_read(12'h228, 1, 0, "proc counter in proc reset");
    expect_read(12'h208, 1, 0, "LINK_LOCKED in proc reset");
    expect_write(12'h100, 77, 0, 77, "setting written in proc reset");
    proc_reset_request = 1'b0;
    bunch_reset_request = 1'b1;
    settle(10);
    expect_read(12'h260, 1, 0, "bunch counter in bunch reset");
    bunch_reset_request = 1'b0;
    settle(400);

    // status 2
    expect_read(12'h024, 2, 0, "status 2");
    bus(8'h03, 12'h028, 32'hFFFF_FFFF, 32'h1, 1'b1, status, value);
    check(status == 2, "read-modify-write of a hole");

    // status 3 on every read-only register
    expect_write(12'h000, 32'h1234, 3, 0, "BOARD_ID");
    expect_write(12'h004, 32'h1, 3, 0, "GEO_ADDR");
    expect_write(12'h200, 32'h1, 3, 0, "STATUS");
    expect_write(12'h208, 32'h1, 3, 0, "LINK_LOCKED");
    expect_write(12'h210, 32'h1, 3, 0, "L1ID");
    expect_write(12'h228, 32'h0, 3, 0, "OWN_ACCEPT_COUNT");
    expect_write(12'h234, 32'h0, 3, 0, "DATAGRAM_COUNT");
    expect_write(12'h260, 32'h0, 3, 0, "BCR_COUNT");
    expect_write(12'h280, 32'h0, 3, 0, "RX_FRAME_COUNT");
    expect_write(12'h308, 32'h0, 3, 0, "FLASH_STATUS");
    bus(8'h03, 12'h000, 32'hFF, 32'h0, 1'b1, status, value);
    check(status == 3, "read-modify-write of BOARD_ID");
    expect_read(12'h000, 0, 32'h4A460001, "BOARD_ID after the refused writes");

    // status 4 and no change
    expect_write(12'h104, 23, 0, 23, "FRAME_PHASE 23");
    expect_write(12'h104, 24, 4, 0, "FRAME_PHASE 24");
    expect_write(12'h104, 31, 4, 0, "FRAME_PHASE 31");
    expect_read(12'h104, 0, 23, "FRAME_PHASE kept");
    expect_write(12'h108, 3563, 0, 3563, "BCR_VALUE 3563");
    expect_write(12'h108, 3564, 4, 0, "BCR_VALUE 3564");
    expect_write(12'h108, 4095, 4, 0, "BCR_VALUE 4095");
    expect_read(12'h108, 0, 3563, "BCR_VALUE kept");
    expect_write(12'h110, 256, 0, 256, "ACCEPT_LATENCY 256");
    expect_write(12'h110, 257, 4, 0, "ACCEPT_LATENCY 257");
    expect_write(12'h11C, 0, 4, 0, "BUSY_EVENTS 0");
    expect_write(12'h11C, 17, 4, 0, "BUSY_EVENTS 17");
    expect_write(12'h11C, 16, 0, 16, "BUSY_EVENTS 16");
    expect_write(12'h11C, 1, 0, 1, "BUSY_EVENTS 1");
    expect_write(12'h120, 0, 4, 0, "BUSY_WORDS_ON 0");
    expect_write(12'h120, 2049, 4, 0, "BUSY_WORDS_ON 2049");
    expect_write(12'h120, 2048, 0, 2048, "BUSY_WORDS_ON 2048");
    expect_write(12'h124, 0, 4, 0, "BUSY_WORDS_OFF 0");
    expect_write(12'h124, 2049, 4, 0, "BUSY_WORDS_OFF 2049");
    expect_write(12'h128, 13, 4, 0, "JET_CAP 13");
    expect_write(12'h128, 0, 0, 0, "JET_CAP 0");
    expect_read(12'h128, 0, 0, "JET_CAP kept");
    expect_write(12'h304, 5, 4, 0, "FLASH_COMMAND 5");
    expect_write(12'h304, 7, 4, 0, "FLASH_COMMAND 7");
    bus(8'h03, 12'h104, 32'h1F, 32'h1F, 1'b1, status, value);
    check(status == 4, "read-modify-write to FRAME_PHASE 31");
    expect_read(12'h104, 0, 23, "FRAME_PHASE after the refused read-modify-write");

    // upper bits are ignored, not out of range
    expect_write(12'h100, 32'hFFFF_F123, 0, 32'h123, "SEED_THRESHOLD upper bits");
    expect_write(12'h10C, 32'hFFFF_FFFF, 0, 32'hFFFFF, "LINK_ENABLE upper bits");
    expect_write(12'h008, 32'hABCD_1234, 0, 32'h1234, "MAC_HIGH upper bits");

    // status 5 while the flash controller erases
    expect_write(12'h300, 32'h50_0000, 0, 32'h50_0000, "FLASH_ADDRESS");
    expect_write(12'h304, 3, 0, 0, "FLASH_COMMAND erase");
    expect_write(12'h304, 1, 5, 0, "FLASH_COMMAND while busy");
    wait_flash(400.0e6);

    // status 6
    bus(8'h00, 12'h000, 0, 0, 1'b1, status, value);
    check(status == 6 && value == 0, $sformatf("opcode 0x00 gave %0d", status));
    bus(8'h04, 12'h100, 0, 32'h5, 1'b1, status, value);
    check(status == 6, $sformatf("opcode 0x04 gave %0d", status));
    bus(8'hFF, 12'h100, 0, 32'h5, 1'b1, status, value);
    check(status == 6, $sformatf("opcode 0xFF gave %0d", status));
    expect_read(12'h100, 0, 32'h123, "SEED_THRESHOLD after unknown opcodes");
  endtask

  // READ-MODIFY-WRITE
  task automatic test_read_modify_write();
    logic [7:0] status;
    logic [31:0] value;
    expect_write(12'h018, 32'h1122_3344, 0, 32'h1122_3344, "READOUT_MAC_LOW");
    bus(8'h03, 12'h018, 32'h00FF_F00F, 32'hAAAA_AAAA, 1'b1, status, value);
    check(status == 0 && value == 32'h1122_3344, $sformatf("read-modify-write returned %08h", value));
    expect_read(12'h018, 0, 32'h11AA_A34A, "READOUT_MAC_LOW after read-modify-write");
    check(readout_mac[31:0] == 32'h11AA_A34A, "readout_mac after read-modify-write");

    bus(8'h03, 12'h100, 32'h0F0, 32'hFFF, 1'b1, status, value);
    check(status == 0 && value == 16, $sformatf("SEED_THRESHOLD read-modify-write returned %08h", value));
    expect_read(12'h100, 0, 32'h0F0, "SEED_THRESHOLD after read-modify-write");

    // the mask applies to the register bits only
    bus(8'h03, 12'h020, 32'hFFFF_FFFF, 32'hFFFF_C350, 1'b1, status, value);
    check(status == 0 && value == 0, "READOUT_PORT read-modify-write");
    expect_read(12'h020, 0, 32'hC350, "READOUT_PORT after read-modify-write");
    check(readout_port == 16'hC350, "readout_port output");
  endtask

  // SETTINGS CROSSING
  // One setting per request at random phases of the event, then two settings of one request
  // several events apart, then every setting in one request.
  task automatic test_settings_event();
    integer k, gap;
    logic [7:0] status;
    logic [31:0] value;
    real done_at;
    wait_settings(settings_of(16, 0, 20'hFFFFF, 100, 512, 0, 8, 1024, 512, 12, 0, 0, 0), 0.0, "reset image");
    for (k = 0; k < 40; k = k + 1) begin
      settle({$random(random_seed)} % 97);
      write(12'h100, 100 + k, status, value);
      done_at = $realtime;
      check(status == 0, "SEED_THRESHOLD write");
      wait_settings(settings_of(100 + k, 0, 20'hFFFFF, 100, 512, 0, 8, 1024, 512, 12, 0, 0, 0),
                    done_at, $sformatf("seed threshold %0d", 100 + k));
    end

    // two commands of one request, the second four events after the first
    bus(8'h02, 12'h128, 0, 5, 1'b0, status, value);
    settle(300);
    check(jet_cap == 12, "JET_CAP applied before the request's last command");
    bus(8'h02, 12'h118, 0, 8'h5C, 1'b1, status, value);
    done_at = $realtime;
    wait_settings(settings_of(139, 0, 20'hFFFFF, 100, 512, 8'h5C, 8, 1024, 512, 5, 0, 0, 0), done_at,
                  "two settings of one request");

    // every setting in one request
    bus(8'h02, 12'h100, 0, 12'hABC, 1'b0, status, value);
    bus(8'h02, 12'h104, 0, 17, 1'b0, status, value);
    bus(8'h02, 12'h10C, 0, 20'h12345, 1'b0, status, value);
    bus(8'h02, 12'h110, 0, 200, 1'b0, status, value);
    bus(8'h02, 12'h114, 0, 16'hBEEF, 1'b0, status, value);
    bus(8'h02, 12'h118, 0, 8'hA7, 1'b0, status, value);
    bus(8'h02, 12'h11C, 0, 13, 1'b0, status, value);
    bus(8'h02, 12'h120, 0, 1500, 1'b0, status, value);
    bus(8'h02, 12'h124, 0, 700, 1'b0, status, value);
    bus(8'h02, 12'h128, 0, 9, 1'b0, status, value);
    bus(8'h02, 12'h12C, 0, 3, 1'b0, status, value);
    bus(8'h02, 12'h130, 0, 32'h8012_3456, 1'b0, status, value);
    bus(8'h02, 12'h108, 0, 3000, 1'b0, status, value);
    bus(8'h02, 12'h134, 0, 32'hFEDC_BA98, 1'b1, status, value);
    done_at = $realtime;
    wait_settings(settings_of(12'hABC, 17, 20'h12345, 200, 16'hBEEF, 8'hA7, 13, 1500, 700, 9, 3,
                              32'h8012_3456, 32'hFEDC_BA98), done_at, "every setting");
    gap = 0;
    while (bcr_value != 3000 && gap < 1000) begin
      settle(1);
      gap = gap + 1;
    end
    check(bcr_value == 3000, "BCR_VALUE did not reach the bunch domain");

    // a setting written while a transfer runs goes with the next one
    write(12'h100, 1, status, value);
    write(12'h100, 2, status, value);
    write(12'h100, 3, status, value);
    done_at = $realtime;
    wait_settings(settings_of(3, 17, 20'h12345, 200, 16'hBEEF, 8'hA7, 13, 1500, 700, 9, 3,
                              32'h8012_3456, 32'hFEDC_BA98), done_at, "writes back to back");
    check(early_changes == 0, "settings applied outside event_tick 0");
  endtask

  // Waits for the proc settings to show the expected image at most two events and the
  // handshake after the write completed.
  task automatic wait_settings(input [174:0] expected, input real done_at, input string what);
    real limit;
    limit = done_at + 2.0 * 72.0 * PROC_PERIOD + 40.0 * ETH_PERIOD;
    while (settings !== expected && $realtime < limit) @(posedge clk_proc);
    check(settings === expected, $sformatf("%s: proc settings %h, expected %h", what, settings, expected));
  endtask

  // COUNTER CLEAR
  task automatic read_counters(input string what, input real clear_end);
    integer i, k;
    logic [7:0] status;
    logic [31:0] value;
    real oldest;
    for (i = 0; i < mapped; i = i + 1) begin
      k = proc_counter(map_address[i]);
      if (k >= 0) begin
        read(map_address[i], status, value);
        oldest = $realtime - 1.0e6;
        check(status == 0 && value < 32'h4000_0000 && proc_value_seen(k, value, oldest),
              $sformatf("%s: %s reads %08h, not a count of the last microsecond", what, map_name[i], value));
      end
      k = bunch_counter(map_address[i]);
      if (k >= 0) begin
        read(map_address[i], status, value);
        oldest = $realtime - 1.0e6;
        check(status == 0 && value < 32'h4000 && bunch_value_seen(k, value[15:0], oldest),
              $sformatf("%s: %s reads %08h, not a count of the last microsecond", what, map_name[i], value));
      end
    end
  endtask

  task automatic test_counter_clear();
    logic [7:0] status;
    logic [31:0] value;
    integer clears, k, total;
    settle(400);
    read(12'h228, status, value);
    check(status == 0 && value >= 32'h4200_0000, $sformatf("OWN_ACCEPT_COUNT before the clear %08h", value));
    pulse(0, 3);
    pulse(1, 2);
    pulse(2, 4);
    pulse(3, 1);
    pulse(4, 5);

    // a clear needs at most 39 eth cycles, and every counter read after it is newer
    for (k = 0; k < 3; k = k + 1) begin
      clears = proc_clears;
      write(12'h030, 1, status, value);
      check(status == 0 && value == 0, $sformatf("COMMAND write status %0d value %08h", status, value));
      check(bus_cycles <= 39, $sformatf("counter clear took %0d eth cycles", bus_cycles));
      check(proc_clears == clears + 1, "no counter_clear pulse in proc for the clear");
      read_counters($sformatf("clear %0d", k), $realtime);
      expect_read(12'h280, 0, 0, "RX_FRAME_COUNT after the clear");
      expect_read(12'h234, 0, 0, "DATAGRAM_COUNT after the clear");
      pulse(0, 2);
      expect_read(12'h280, 0, 2, "RX_FRAME_COUNT counts after the clear");
      settle(100 * k);
    end
    check(bunch_clears >= 3, "bunch counters not cleared");
    expect_read(12'h030, 0, 0, "COMMAND reads 0");

    // a clear that finds proc in reset
    proc_reset_request = 1'b1;
    settle(10);
    write(12'h030, 1, status, value);
    check(status == 0 && bus_cycles <= 39, $sformatf("clear in proc reset: status %0d, %0d cycles", status, bus_cycles));
    proc_reset_request = 1'b0;
    settle(200);
    read_counters("after the proc reset", $realtime);

    // a clear that sees proc enter reset
    fork
      write(12'h030, 1, status, value);
      begin
        settle(3);
        proc_reset_request = 1'b1;
      end
    join
    check(status == 0 && bus_cycles <= 39, $sformatf("clear into a proc reset: status %0d, %0d cycles", status, bus_cycles));
    settle(20);
    proc_reset_request = 1'b0;
    settle(200);
    read_counters("after the second proc reset", $realtime);
  endtask

  // CLEAR AGAINST A STALE SNAPSHOT
  // ECR_DISCARD_COUNT holds 1 until the clear, and the read after the clear is taken in the
  // first eth cycle after its reg_done, in the same request. The bunch handshake is slower
  // than the proc one, so most clears run with bunch held in reset, which lets the clear end
  // on the proc acknowledge and its snapshots alone. The monitor tells whether proc launched
  // a snapshot in the capture cycle of the clear or in the cycle after it, while the count
  // was still 1.
  //
  // The eth period is stretched by 0.1% for this test. With the exact periods of the bench
  // the clears would meet only the 25 phases of eth against proc that repeat every 200 ns,
  // and none of them is one at which a clear that ended too early lets the read see a stale
  // snapshot.
  localparam integer QUIET = 6;
  localparam integer RUNNING_TRIALS = 100;
  localparam integer HELD_TRIALS = 500;

  integer clear_launch = -1;           // 0 in the capture cycle, 1 in the cycle after, else -1
  bit     clear_captured = 1'b0;

  always @(posedge clk_proc) begin
    if (clear_captured && clear_launch < 0 && dut.proc_status.launch === 1'b1) clear_launch = 1;
    clear_captured = 1'b0;
    if (dut.settings.capture === 1'b1 && dut.settings.settings_bus_clear === 1'b1) begin
      clear_launch = dut.proc_status.launch === 1'b1 ? 0 : -1;
      clear_captured = 1'b1;
    end
  end

  // A clear and a read in one request, the read presented in the cycle in which reg_done is
  // seen, so that it is taken in the cycle after.
  task automatic clear_then_read(input [31:0] address, output [7:0] clear_status,
                                 output integer clear_cycles, output [7:0] status,
                                 output [31:0] value);
    @(posedge clk_eth);
    #1;
    reg_request = 1'b1;
    reg_opcode = 8'h02;
    reg_address = 12'h030;
    reg_mask = 32'd0;
    reg_write_data = 32'd1;
    reg_last = 1'b0;
    clear_cycles = 0;
    do begin
      @(posedge clk_eth);
      clear_cycles = clear_cycles + 1;
    end while (!reg_done && clear_cycles < 2000);
    clear_status = reg_done ? reg_status : 8'hFF;
    #1;
    reg_opcode = 8'h01;
    reg_address = address;
    reg_write_data = 32'd0;
    reg_last = 1'b1;
    bus_cycles = 0;
    do begin
      @(posedge clk_eth);
      bus_cycles = bus_cycles + 1;
    end while (!reg_done && bus_cycles < 2000);
    status = reg_done ? reg_status : 8'hFF;
    value = reg_read_data;
    #1;
    reg_request = 1'b0;
    reg_last = 1'b0;
  endtask

  task automatic test_clear_snapshot();
    logic [7:0] status, clear_status;
    logic [31:0] value;
    integer trial, clears, clear_cycles, bunch_held;
    integer launched [0:3];            // bunch held times 2 plus clear_launch
    bunch_held = 0;
    for (trial = 0; trial < 4; trial = trial + 1) launched[trial] = 0;
    quiet_counter = QUIET;
    eth_half = ETH_PERIOD / 2.0 * 1.001;
    for (trial = 0; trial < RUNNING_TRIALS + HELD_TRIALS; trial = trial + 1) begin
      if (trial == RUNNING_TRIALS) begin
        bunch_reset_request = 1'b1;
        bunch_held = 1;
        settle(20);
      end

      // the count is 1 in proc and in the snapshots
      @(posedge clk_proc);
      #1;
      quiet_value = 1;
      settle(20);
      expect_read(12'h23C, 0, 1, $sformatf("clear %0d, ECR_DISCARD_COUNT before the clear", trial));

      settle(trial % 26);
      clears = proc_clears;
      clear_launch = -1;
      clear_then_read(12'h23C, clear_status, clear_cycles, status, value);
      check(clear_status == 0 && clear_cycles <= 39 && proc_clears == clears + 1,
            $sformatf("clear %0d: status %0d after %0d eth cycles, %0d counter_clear pulses", trial,
                      clear_status, clear_cycles, proc_clears - clears));
      check(status == 0 && value == 0,
            $sformatf("clear %0d, bunch %s, snapshot launched %s: read right after the clear gave status %0d value %0d",
                      trial, bunch_held ? "in reset" : "running",
                      clear_launch == 0 ? "in the capture cycle" : clear_launch == 1 ? "in the cycle after the capture" : "later",
                      status, value));
      if (clear_launch >= 0) launched[2 * bunch_held + clear_launch] = launched[2 * bunch_held + clear_launch] + 1;
    end
    bunch_reset_request = 1'b0;
    $display("snapshot launched in the capture cycle / the cycle after: bunch running %0d / %0d of %0d clears, bunch in reset %0d / %0d of %0d",
             launched[0], launched[1], RUNNING_TRIALS, launched[2], launched[3], HELD_TRIALS);
    check(launched[0] >= 5 && launched[1] >= 5 && launched[2] >= 5 && launched[3] >= 5,
          "too few clears with a snapshot launched in the capture cycle or the cycle after");
  endtask

  // PROC RESET WHILE THE SETTINGS ACKNOWLEDGE CROSSES
  // Every end of a settings transfer in eth must follow a capture in proc made after that
  // transfer's launch, and no transfer may stay open for more than 40 eth cycles. A reset of
  // the link abandons the open transfer.
  integer stray_ends = 0;
  integer stuck_transfers = 0;
  bit     transfer_watch = 1'b0;
  bit     transfer_stuck = 1'b0;
  real    launched_at = 0.0;
  real    captured_at = -1.0;

  always @(posedge clk_proc)
    if (dut.settings.capture === 1'b1) captured_at = $realtime;

  always @(posedge clk_eth)
    if (dut.settings.rst_link_eth !== 1'b0) begin
      transfer_watch = 1'b0;
    end else begin
      if (dut.settings.transfer_end === 1'b1) begin
        if (!transfer_watch || captured_at < launched_at) stray_ends = stray_ends + 1;
        transfer_watch = 1'b0;
      end
      if (dut.settings.launch === 1'b1) begin
        transfer_watch = 1'b1;
        transfer_stuck = 1'b0;
        launched_at = $realtime;
      end
      if (transfer_watch && !transfer_stuck && $realtime - launched_at > 40.0 * ETH_PERIOD) begin
        transfer_stuck = 1'b1;
        stuck_transfers = stuck_transfers + 1;
      end
    end

  // Asserts the proc reset at one point of the next acknowledge's way into eth: 0 in the
  // capture cycle, 1 after the acknowledge has left proc, 2 while it is in
  // settings_acknowledge_meta, 3 in the cycle of its arrival, 4 after eth has taken it.
  task automatic reset_on_acknowledge(input integer place, output bit reached);
    integer edges;
    do begin
      @(posedge clk_proc);
      #1;
    end while (dut.settings.capture !== 1'b1);
    if (place > 0) begin
      @(posedge clk_proc);
      #1;
    end
    for (edges = 1; edges < place; edges = edges + 1) begin
      @(posedge clk_eth);
      #1;
    end
    case (place)
      0: reached = dut.settings.settings_acknowledge != dut.settings.settings_request_sync;
      1: reached = dut.settings.settings_acknowledge == dut.settings.settings_request_sync &&
                   dut.settings.settings_acknowledge_meta != dut.settings.settings_acknowledge;
      2: reached = dut.settings.settings_acknowledge_meta == dut.settings.settings_acknowledge &&
                   dut.settings.settings_acknowledge_sync != dut.settings.settings_acknowledge;
      3: reached = dut.settings.settings_acknowledge_sync == dut.settings.settings_acknowledge &&
                   dut.settings.transfer_end === 1'b1;
      default: reached = dut.settings.settings_acknowledge_sync == dut.settings.settings_request &&
                         dut.settings.transfer_end === 1'b0;
    endcase
    proc_reset_request = 1'b1;
  endtask

  task automatic test_reset_in_acknowledge();
    logic [7:0] status;
    logic [31:0] value;
    integer place, phase, seed, clears, strays, stuck;
    bit reached;
    real released;
    string where;
    seed = 300;
    for (place = 0; place < 5; place = place + 1)
      for (phase = 0; phase < 3; phase = phase + 1) begin
        where = $sformatf("proc reset at place %0d, phase %0d", place, phase);
        settle(7 * phase + place);
        strays = stray_ends;
        stuck = stuck_transfers;
        seed = seed + 1;
        write(12'h100, seed, status, value);
        check(status == 0, $sformatf("%s: SEED_THRESHOLD write status %0d", where, status));
        reset_on_acknowledge(place, reached);
        check(reached, $sformatf("%s: the acknowledge was not where the reset was meant to find it", where));
        settle(30);
        proc_reset_request = 1'b0;
        @(negedge rst_proc);
        released = $realtime;

        // the first access, then the setting of the transfer that the reset cut
        access_after_release(where, 12'h228, 2, 1'b0, 33.0 * ETH_PERIOD, released);
        wait_settings(settings_of(seed, 0, 20'hFFFFF, 100, 512, 0, 8, 1024, 512, 12, 0, 0, 0), released,
                      $sformatf("%s, setting in flight", where));

        // a new setting and a clear must each get a transfer of their own
        seed = seed + 1;
        write(12'h100, seed, status, value);
        wait_settings(settings_of(seed, 0, 20'hFFFFF, 100, 512, 0, 8, 1024, 512, 12, 0, 0, 0), $realtime,
                      $sformatf("%s, setting after the release", where));
        clears = proc_clears;
        write(12'h030, 1, status, value);
        check(status == 0 && bus_cycles <= 39 && proc_clears == clears + 1,
              $sformatf("%s: clear after the release gave status %0d in %0d eth cycles with %0d counter_clear pulses",
                        where, status, bus_cycles, proc_clears - clears));
        check(stray_ends == strays && stuck_transfers == stuck,
              $sformatf("%s: %0d transfer ends without a capture, %0d transfers open for more than 40 eth cycles",
                        where, stray_ends - strays, stuck_transfers - stuck));
      end
  endtask

  // WRITE 1 TO CLEAR
  task automatic test_w1c();
    logic [7:0] status;
    logic [31:0] value;
    expect_read(12'h204, 0, 1, "STICKY after the eth reset");
    expect_write(12'h204, 32'h0001_FFFE, 0, 1, "STICKY write 0 to bit 0");
    expect_write(12'h204, 1, 0, 0, "STICKY write 1 to bit 0");

    // proc causes arrive as pulses and show within 1 us
    @(posedge clk_proc);
    #1;
    sticky_set = 17'h0_0820;
    @(posedge clk_proc);
    #1;
    sticky_set = 17'd0;
    settle(125);
    expect_read(12'h204, 0, 32'h820, "STICKY bits 5 and 11 set");
    expect_write(12'h204, 32'h20, 0, 32'h800, "STICKY clear bit 5");
    expect_write(12'h204, 32'h800, 0, 0, "STICKY clear bit 11");

    @(posedge clk_proc);
    #1;
    row_errors_set = 20'h8_0011;
    @(posedge clk_proc);
    #1;
    row_errors_set = 20'd0;
    settle(125);
    expect_read(12'h20C, 0, 32'h8_0011, "ROW_ERRORS set");
    expect_write(12'h20C, 32'h1, 0, 32'h8_0010, "ROW_ERRORS clear bit 0");
    bus(8'h03, 12'h20C, 32'hFFFF_FFFF, 32'h8_0000, 1'b1, status, value);
    check(status == 0 && value == 32'h8_0010, $sformatf("ROW_ERRORS read-modify-write gave %0d %08h", status, value));

    // domain resets set their own bits
    proc_reset_request = 1'b1;
    settle(20);
    proc_reset_request = 1'b0;
    bunch_reset_request = 1'b1;
    settle(20);
    bunch_reset_request = 1'b0;
    main_lock = 1'b0;
    settle(20);
    main_lock = 1'b1;
    settle(300);
    read(12'h204, status, value);
    check(status == 0 && value[3:1] == 3'b111, $sformatf("STICKY %05h after proc, bunch and PLL lock loss", value));
    expect_write(12'h204, 32'h1_FFFF, 0, 0, "STICKY cleared");
  endtask

  // FIRST ACCESS AFTER EVERY DOMAIN RESET
  // Reads start in the first eth cycle after the release and run back to back. A register of
  // the domain answers status 1 until eth has seen the release, then status 0 with a value from
  // after the reset, and never status 1 again.
  task automatic access_after_release(input string domain, input [31:0] address, input integer counter,
                                      input bit bunch_domain, input real limit, input real released);
    logic [7:0] status;
    logic [31:0] value;
    bit running;
    real started;
    integer reads;
    running = 1'b0;
    reads = 0;
    while ($realtime < released + limit + 2.0e6 && reads < 400) begin
      started = $realtime;
      read(address, status, value);
      reads = reads + 1;
      if (status == 0) begin
        running = 1'b1;
        if (bunch_domain)
          check(bunch_value_seen(counter, value[15:0], released) && value < 32'h4000,
                $sformatf("%s: first reads give %08h, from before the reset", domain, value));
        else
          check(proc_value_seen(counter, value, released) && value < 32'h4000_0000,
                $sformatf("%s: first reads give %08h, from before the reset", domain, value));
      end else begin
        check(status == 1 && !running, $sformatf("%s: status %0d after a good read", domain, status));
        check(started - released <= limit, $sformatf("%s: status 1 for a read %0.1f ns after the release",
                                                     domain, (started - released) / 1000.0));
      end
      if (running && reads > 20) break;
    end
    check(running, $sformatf("%s: no good read within %0.0f ns", domain, (limit + 2.0e6) / 1000.0));
  endtask

  task automatic test_first_access();
    logic [7:0] status;
    logic [31:0] value;
    real released;
    integer g;
    write(12'h100, 77, status, value);
    settle(400);

    // proc, a read first and then a write first
    proc_reset_request = 1'b1;
    settle(30);
    proc_reset_request = 1'b0;
    @(negedge rst_proc);
    released = $realtime;
    access_after_release("proc", 12'h228, 2, 1'b0, 33.0 * ETH_PERIOD, released);
    check(seed_threshold == 77, $sformatf("seed threshold %0d after the proc reset", seed_threshold));
    proc_reset_request = 1'b1;
    settle(30);
    proc_reset_request = 1'b0;
    @(negedge rst_proc);
    released = $realtime;
    expect_write(12'h100, 78, 0, 78, "setting written in the first cycle after the proc reset");
    access_after_release("proc", 12'h224, 1, 1'b0, 33.0 * ETH_PERIOD, released);
    wait_settings(settings_of(78, 0, 20'hFFFFF, 100, 512, 0, 8, 1024, 512, 12, 0, 0, 0), $realtime,
                  "setting written in the first cycle after the proc reset");

    // bunch, mid-count
    bunch_reset_request = 1'b1;
    settle(30);
    bunch_reset_request = 1'b0;
    @(negedge rst_bunch);
    released = $realtime;
    access_after_release("bunch", 12'h260, 0, 1'b1, 2.0e6, released);

    // eth: the register file itself, at its reset values from the first cycle
    eth_reset_request = 1'b1;
    settle(30);
    eth_reset_request = 1'b0;
    @(negedge rst_eth);
    expect_read(12'h000, 0, 32'h4A460001, "BOARD_ID in the first cycle after the eth reset");
    expect_read(12'h308, 0, 0, "FLASH_STATUS after the eth reset");
    expect_write(12'h300, 24'h40_0000, 0, 24'h40_0000, "FLASH_ADDRESS after the eth reset");
    expect_read(12'h204, 0, 1, "STICKY after the eth reset");
    expect_read(12'h100, 0, 16, "SEED_THRESHOLD after the eth reset");
    wait_settings(settings_of(16, 0, 20'hFFFFF, 100, 512, 0, 8, 1024, 512, 12, 0, 0, 0), $realtime,
                  "reset image after the eth reset");

    // eth_rx, receive groups and the fragment FIFO read side show in STATUS, which is read in
    // the first eth cycle after each release and again a few cycles later
    eth_rx_reset = 1'b1;
    settle(4);
    expect_status(14'h1000, "eth_rx in reset");
    @(posedge clk_eth);
    eth_rx_reset = 1'b0;
    expect_read_any(12'h200, "eth_rx released");
    settle(4);
    expect_status(14'h0000, "eth_rx released");
    for (g = 0; g < 4; g = g + 1) begin
      group_reset[g] = 1'b1;
      settle(4);
      expect_status(14'h0100 << g, $sformatf("group %0d in reset", g));
      @(posedge clk_eth);
      group_reset[g] = 1'b0;
      expect_read_any(12'h200, $sformatf("group %0d released", g));
      settle(4);
      expect_status(14'h0000, $sformatf("group %0d released", g));
    end
    fragment_fifo_reset = 1'b1;
    settle(4);
    expect_status(14'h2000, "fragment FIFO read side in reset");
    @(posedge clk_eth);
    fragment_fifo_reset = 1'b0;
    expect_read_any(12'h200, "fragment FIFO released");
    settle(4);
    expect_status(14'h0000, "fragment FIFO released");
  endtask

  task automatic expect_read_any(input [31:0] address, input string what);
    logic [7:0] status;
    logic [31:0] value;
    read(address, status, value);
    check(status == 0, $sformatf("%s: first read answers status %0d", what, status));
  endtask

  // STATUS bits 8 to 13 against the expected reset states, after a whole snapshot.
  task automatic expect_status(input [13:0] expected, input string what);
    logic [7:0] status;
    logic [31:0] value;
    read(12'h200, status, value);
    check(status == 0 && value[13:8] == expected[13:8],
          $sformatf("%s: STATUS %04h", what, value));
  endtask

  task automatic test_status_word();
    logic [7:0] status;
    logic [31:0] value;
    frames_aligned = 1'b1;
    l1id_valid = 1'b0;
    busy = 1'b1;
    busy_event_flag = 1'b0;
    busy_word_flag = 1'b1;
    settle(200);
    expect_read(12'h200, 0, 32'h00A9, "STATUS with aligned frames, BUSY and the word flag");
    frames_aligned = 1'b0;
    l1id_valid = 1'b1;
    busy = 1'b0;
    busy_event_flag = 1'b1;
    busy_word_flag = 1'b0;
    settle(200);
    expect_read(12'h200, 0, 32'h0051, "STATUS with L1ID valid and the event flag");

    // proc registers show a change within 1 us
    link_locked = 20'hF0F0F;
    settle(125);
    expect_read(12'h208, 0, 32'hF0F0F, "LINK_LOCKED 1 us after a change");
    main_lock = 1'b0;
    settle(10);
    read(12'h200, status, value);
    check(status == 0 && value[0] == 1'b0, $sformatf("STATUS %04h with the main PLL unlocked", value));
    main_lock = 1'b1;
    proc_reset_request = 1'b1;
    bunch_reset_request = 1'b1;
    settle(10);
    read(12'h200, status, value);
    check(status == 0 && value[2:1] == 2'b11, $sformatf("STATUS %04h in proc and bunch reset", value));
    proc_reset_request = 1'b0;
    bunch_reset_request = 1'b0;
    settle(400);
    read(12'h200, status, value);
    check(status == 0 && value[2:1] == 2'b00, $sformatf("STATUS %04h after proc and bunch reset", value));
  endtask

  // NETWORK ADDRESSES AND ETH COUNTERS
  task automatic test_addresses();
    expect_write(12'h008, 32'h0012, 0, 32'h0012, "MAC_HIGH");
    check(mac_address == {40'h024A460000, 2'b00, GEO}, "MAC override applied before MAC_LOW");
    expect_write(12'h00C, 32'h3456_789A, 0, 32'h3456_789A, "MAC_LOW");
    check(mac_address == 48'h0012_3456_789A, $sformatf("MAC override %012h", mac_address));
    expect_write(12'h008, 32'h0000, 0, 0, "MAC_HIGH 0");
    expect_write(12'h00C, 32'h0, 0, 0, "MAC_LOW 0");
    check(mac_address == {40'h024A460000, 2'b00, GEO}, "MAC default after a zero override");
    expect_write(12'h010, 32'h0A01_0203, 0, 32'h0A01_0203, "IP_ADDRESS");
    check(ip_address == 32'h0A01_0203, "IP override");
    expect_write(12'h010, 32'h0, 0, 0, "IP_ADDRESS 0");
    check(ip_address == {24'hC0A801, 8'd100 + GEO}, "IP default after a zero override");
    expect_write(12'h014, 32'h0002, 0, 2, "READOUT_MAC_HIGH");
    expect_write(12'h018, 32'h0304_0506, 0, 32'h0304_0506, "READOUT_MAC_LOW");
    expect_write(12'h01C, 32'hC0A8_0163, 0, 32'hC0A8_0163, "READOUT_IP");
    expect_write(12'h020, 32'd50123, 0, 32'd50123, "READOUT_PORT");
    check(readout_mac == 48'h0002_0304_0506 && readout_ip == 32'hC0A8_0163 && readout_port == 50123,
          "readout destination outputs");

    pulse(0, 5);
    pulse(1, 4);
    pulse(2, 3);
    pulse(3, 2);
    pulse(4, 7);
    expect_read(12'h280, 0, 5, "RX_FRAME_COUNT");
    expect_read(12'h284, 0, 4, "RX_ERROR_COUNT");
    expect_read(12'h288, 0, 3, "RX_DROP_COUNT");
    expect_read(12'h28C, 0, 2, "REQUEST_DROP_COUNT");
    expect_read(12'h234, 0, 7, "DATAGRAM_COUNT");
    expect_write(12'h034, 32'h43, 0, 32'h43, "RESET");
    settle(2);
    check(reset_hold == 8'h03, $sformatf("reset_hold %02h, bit 6 must end with its request", reset_hold));
    expect_write(12'h034, 32'h00, 0, 0, "RESET released");
    check(reset_hold == 8'h00, "reset_hold after the release");
  endtask

  // OVERRIDE REFUSALS
  // The bench keeps its own image of the override registers and of the addresses that they
  // resolve to, and compares every register and output after each access.
  logic [15:0] mac_high_image = 16'd0;
  logic [31:0] mac_low_image = 32'd0;
  logic [47:0] mac_override_image = 48'd0;   // loaded by MAC_LOW writes only
  logic [31:0] ip_image = 32'd0;

  task automatic expect_overrides(input string what);
    logic [47:0] mac;
    logic [31:0] ip;
    mac = mac_override_image != 0 ? mac_override_image : {40'h024A460000, 2'b00, GEO};
    ip = ip_image != 0 ? ip_image : {24'hC0A801, 8'd100 + GEO};
    check(mac_address == mac && ip_address == ip && readout_mac == 0 && readout_ip == 0,
          $sformatf("%s: MAC %012h IP %08h readout %012h %08h, expected MAC %012h IP %08h", what,
                    mac_address, ip_address, readout_mac, readout_ip, mac, ip));
  endtask

  task automatic override_access(input [7:0] opcode, input [31:0] address, input [31:0] mask,
                                 input [31:0] data, input bit refused);
    logic [7:0] status;
    logic [31:0] value, previous, result;
    string name, what;
    previous = address == 12'h008 ? {16'd0, mac_high_image} : address == 12'h00C ? mac_low_image : ip_image;
    result = opcode == 8'h03 ? (previous & ~mask) | (data & mask) : data;
    if (address == 12'h008) result = result & 32'hFFFF;

    // Icarus loses a string chosen by the conditional operator, hence the if statements.
    if (address == 12'h008) name = "MAC_HIGH";
    else if (address == 12'h00C) name = "MAC_LOW";
    else name = "IP_ADDRESS";
    if (opcode == 8'h03) what = $sformatf("%s read-modify-write of %08h under %08h, giving %08h", name, data, mask, result);
    else what = $sformatf("%s write of %08h", name, data);
    bus(opcode, address, mask, data, 1'b1, status, value);
    if (refused)
      check(status == 4 && value == 0, $sformatf("%s gave status %0d value %08h, expected a refusal", what, status, value));
    else
      check(status == 0 && value == (opcode == 8'h03 ? previous : result),
            $sformatf("%s gave status %0d value %08h, expected it taken", what, status, value));

    if (!refused) begin
      case (address)
        12'h008: mac_high_image = result[15:0];
        12'h00C: begin
          mac_low_image = result;
          mac_override_image = {mac_high_image, result};
        end
        default: ip_image = result;
      endcase
    end
    expect_overrides($sformatf("%s, at its reg_done", what));
    expect_read(12'h008, 0, mac_high_image, $sformatf("MAC_HIGH after the %s", what));
    expect_read(12'h00C, 0, mac_low_image, $sformatf("MAC_LOW after the %s", what));
    expect_read(12'h010, 0, ip_image, $sformatf("IP_ADDRESS after the %s", what));
    expect_overrides($sformatf("%s, after the reads", what));
  endtask

  // +take_group_mac expects MAC_HIGH 0x0100 to be taken, and +refuse_ip_126 expects
  // 126.255.255.255 to be refused.
  task automatic test_address_refusal();
    bit group_taken, refuse_126;
    group_taken = $test$plusargs("take_group_mac");
    refuse_126 = $test$plusargs("refuse_ip_126");
    expect_overrides("after the eth reset");

    // group bit of MAC_HIGH
    override_access(8'h02, 12'h008, 0, 32'h0200, 1'b0);
    override_access(8'h02, 12'h00C, 0, 32'h1122_3344, 1'b0);
    override_access(8'h02, 12'h008, 0, 32'h0100, !group_taken);
    override_access(8'h02, 12'h008, 0, 32'h0302, 1'b1);
    override_access(8'h02, 12'h008, 0, 32'hFFFF, 1'b1);
    override_access(8'h02, 12'h00C, 0, 32'h5566_7788, 1'b0);
    override_access(8'h02, 12'h008, 0, 32'hFEFF, 1'b0);
    override_access(8'h02, 12'h008, 0, 32'h0100, 1'b1);
    override_access(8'h02, 12'h00C, 0, 32'h99AA_BBCC, 1'b0);

    // MAC_HIGH read-modify-write, the last with bit 8 set only outside the mask
    override_access(8'h03, 12'h008, 32'h0100, 32'h0100, 1'b1);
    override_access(8'h03, 12'h008, 32'hFFFF, 32'h0302, 1'b1);
    override_access(8'h03, 12'h008, 32'h00FF, 32'h0112, 1'b0);
    override_access(8'h02, 12'h00C, 0, 32'h0000_0001, 1'b0);

    // IP_ADDRESS refused against an override
    override_access(8'h02, 12'h010, 0, 32'hC0A8_0114, 1'b0);
    override_access(8'h02, 12'h010, 0, 32'h0000_0001, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'h00FF_FFFF, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'h7F00_0001, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'h7FFF_FFFF, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'hE000_0000, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'hEFFF_FFFF, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'hF000_0000, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'hFFFF_FFFF, 1'b1);

    // IP_ADDRESS next to each refused range, each followed by a refusal
    override_access(8'h02, 12'h010, 0, 32'h0100_0000, 1'b0);
    override_access(8'h02, 12'h010, 0, 32'h0000_0001, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'h7EFF_FFFF, refuse_126);
    override_access(8'h02, 12'h010, 0, 32'h7F00_0001, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'h8000_0000, 1'b0);
    override_access(8'h02, 12'h010, 0, 32'h7FFF_FFFF, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'hDFFF_FFFF, 1'b0);
    override_access(8'h02, 12'h010, 0, 32'hE000_0000, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'h0000_0000, 1'b0);
    override_access(8'h02, 12'h010, 0, 32'h00FF_FFFF, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'hFFFF_FFFF, 1'b1);
    override_access(8'h02, 12'h010, 0, 32'hC0A8_0114, 1'b0);

    // IP_ADDRESS read-modify-write, the second with 127 only outside the mask
    override_access(8'h03, 12'h010, 32'hFF00_0000, 32'h7F00_0000, 1'b1);
    override_access(8'h03, 12'h010, 32'h00FF_FFFF, 32'h7F00_0000, 1'b0);
    override_access(8'h03, 12'h010, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0);
    override_access(8'h03, 12'h010, 32'hFF00_0000, 32'h7F00_0000, 1'b1);
    override_access(8'h03, 12'h010, 32'hFFFF_0000, 32'hE000_0000, 1'b1);
    override_access(8'h03, 12'h010, 32'hFF00_0000, 32'h0A00_0000, 1'b0);
  endtask

  // FLASH
  task automatic wait_flash(input real timeout);
    logic [7:0] status;
    logic [31:0] value;
    real limit;
    limit = $realtime + timeout;
    value = 32'h1;
    while (value[0] && $realtime < limit) begin
      read(12'h308, status, value);
      check(status == 0, "FLASH_STATUS read while busy");
    end
    check(!value[0], "flash command did not end");
  endtask

  // Bit 2 is not judged after a refusal, because the map leaves open whether a refused command
  // counts as done.
  task automatic expect_refused(input string what);
    logic [7:0] status;
    logic [31:0] value;
    wait_flash(400.0e6);
    read(12'h308, status, value);
    check(status == 0 && value[1:0] == 2'b10, $sformatf("FLASH_STATUS %0h after a protected %s", value, what));
  endtask

  task automatic flash_command(input [23:0] address, input [2:0] command);
    expect_write(12'h300, address, 0, address, "FLASH_ADDRESS");
    expect_write(12'h304, command, 0, 0, $sformatf("FLASH_COMMAND %0d", command));
  endtask

  task automatic test_flash();
    logic [7:0] status;
    logic [31:0] value;
    integer k, programs, erases, enables;
    logic [31:0] page [0:63];

    // identification and a page read, once the controller is idle
    wait_flash(10.0e6);
    flash_command(24'h0, 3'd4);
    wait_flash(10.0e6);
    read(12'h400, status, value);
    check(status == 0 && value[31:8] == ($test$plusargs("wrong_identification") ? 24'hEF4017 : 24'hEF4018),
          $sformatf("JEDEC identification %08h", value));
    expect_read(12'h308, 0, 32'h4, "FLASH_STATUS after the identification");

    flash_command(24'h12_3400, 3'd1);
    wait_flash(300.0e6);
    for (k = 0; k < 64; k = k + 1)
      expect_read(12'h400 + 4 * k, 0, {flash.pattern(24'h12_3400 + 4 * k), flash.pattern(24'h12_3401 + 4 * k),
                                     flash.pattern(24'h12_3402 + 4 * k), flash.pattern(24'h12_3403 + 4 * k)},
                  $sformatf("page read word %0d", k));

    // erase, then program a page of the main image, with accesses while busy
    flash_command(24'h50_1234, 3'd3);
    read(12'h200, status, value);
    check(status == 0 && value[14], "STATUS bit 14 low while the flash erases");
    wait_flash(400.0e6);
    check(flash.erases == 1 && flash.last_erase[23:16] == 8'h50, "sector 0x50 not erased");
    for (k = 0; k < 64; k = k + 1) begin
      page[k] = 32'h600D_0000 + 32'h0001_0101 * k;
      expect_write(12'h400 + 4 * k, page[k], 0, page[k], "FLASH_BUFFER");
    end
    flash_command(24'h50_0100, 3'd2);
    expect_read(12'h308, 0, 32'h1, "FLASH_STATUS busy");
    check(flash_cs_n == 1'b1 || flash.opcode != 8'h02 || flash.program_bytes == 0,
          "buffer accesses made while the program command was still sending");
    expect_write(12'h304, 3'd1, 5, 0, "FLASH_COMMAND while busy");
    expect_write(12'h300, 24'h60_0000, 5, 0, "FLASH_ADDRESS while busy");
    expect_read(12'h400, 5, 0, "FLASH_BUFFER read while busy");
    expect_write(12'h404, 32'hBAD0_BAD0, 5, 0, "FLASH_BUFFER write while busy");
    wait_flash(400.0e6);
    expect_read(12'h308, 0, 32'h4, "FLASH_STATUS after the program");
    expect_read(12'h300, 0, 24'h50_0100, "FLASH_ADDRESS kept through the busy write");
    check(flash.programs == 1 && flash.last_program == 24'h50_0100 && flash.last_program_bytes == 256,
          $sformatf("program of %0d bytes at %06h", flash.last_program_bytes, flash.last_program));
    for (k = 0; k < 256; k = k + 1)
      check(flash.read_byte(24'h50_0100 + k) == page[k / 4][31 - 8 * (k % 4) -: 8],
            $sformatf("flash byte %0d after the program", k));

    // read it back through the buffer
    for (k = 0; k < 64; k = k + 1) expect_write(12'h400 + 4 * k, 32'h0, 0, 0, "FLASH_BUFFER clear");
    flash_command(24'h50_0100, 3'd1);
    wait_flash(300.0e6);
    for (k = 0; k < 64; k = k + 1) expect_read(12'h400 + 4 * k, 0, page[k], "page read back");

    // the fallback region is refused and untouched
    programs = flash.programs;
    erases = flash.erases;
    enables = flash.write_enables;
    flash_command(24'h3F_FF00, 3'd2);
    expect_refused("program at 0x3FFF00");
    flash_command(24'h00_0000, 3'd3);
    expect_refused("erase at 0");
    flash_command(24'h3F_0000, 3'd3);
    expect_refused("erase at 0x3F0000");
    flash_command(24'h20_8000, 3'd3);
    expect_refused("erase at 0x208000");
    check(flash.programs == programs && flash.erases == erases && flash.write_enables == enables,
          "the controller wrote into the fallback region");

    // the first sector above it is open
    flash_command(24'h40_0000, 3'd3);
    wait_flash(400.0e6);
    expect_read(12'h308, 0, 32'h4, "FLASH_STATUS after an erase at 0x400000");
    check(flash.erases == erases + 1 && flash.last_erase[23:16] == 8'h40, "sector 0x40 not erased");
  endtask

  // PHY MANAGEMENT
  integer mdc_rises = 0;

  always @(posedge phy_mdc) mdc_rises = mdc_rises + 1;

  task automatic wait_mdio_idle(output [31:0] value);
    logic [7:0] status;
    real limit;
    limit = $realtime + 100.0e6;
    status = 8'd0;
    value = 32'h8000_0000;
    while (value[31] && $realtime < limit) read(12'h03C, status, value);
    check(status == 0 && !value[31], $sformatf("MDIO_ACCESS busy for 100 us, status %0d value %08h", status, value));
  endtask

  task automatic test_mdio();
    logic [7:0] status;
    logic [31:0] value;
    write(12'h03C, {3'b000, 1'b1, 2'b00, PHY_ADDRESS, 5'd9, 16'h0300}, status, value);
    check(status == 0, "MDIO_ACCESS write");
    wait_mdio_idle(value);
    check(phy.writes == 1 && phy.phy_register[9] == 16'h0300, "management write not seen by the PHY");
    check(phy.mdc_period > 511000.0 && phy.mdc_period < 513000.0,
          $sformatf("MDC period %0.1f ns", phy.mdc_period / 1000.0));
    write(12'h03C, {3'b000, 1'b0, 2'b00, PHY_ADDRESS, 5'd17, 16'h0}, status, value);
    wait_mdio_idle(value);
    check(phy.reads == 1 && value[15:0] == 16'hA511, $sformatf("management read gave %04h", value[15:0]));
  endtask

  // LINK CHECK OF MANAGEMENT WRITES
  // A refused access must leave MDC still for longer than a frame and MDIO_ACCESS as it was.
  // An accepted one must give one frame of 64 MDC rising edges, plus at most the idle bit,
  // and reach the PHY model when it is addressed to it. A read-modify-write takes bits 15 to
  // 0 from the last data read.
  task automatic mdio_access(input [7:0] opcode, input [31:0] mask, input [31:0] data, input bit refused);
    logic [7:0] status;
    logic [31:0] value, previous, current, frame;
    logic [4:0] register;
    logic [15:0] kept;
    integer rises, writes, reads;
    string what;
    wait_mdio_idle(previous);
    frame = opcode == 8'h03 ? (previous & ~mask) | (data & mask) : data;
    register = frame[20:16];
    what = $sformatf("frame to PHY %0d register %0d with %04h", frame[25:21], register, frame[15:0]);
    if (frame[28]) what = {"write ", what};
    else what = {"read ", what};
    if (opcode == 8'h03) what = {"read-modify-write, ", what};
    rises = mdc_rises;
    writes = phy.writes;
    reads = phy.reads;
    kept = phy.phy_register[register];
    bus(opcode, 12'h03C, mask, data, 1'b1, status, value);

    if (refused) begin
      check(status == 4, $sformatf("%s answered status %0d, expected 4", what, status));
      settle(5000);
      expect_read(12'h03C, 0, previous, $sformatf("MDIO_ACCESS after a refused %s", what));
      check(mdc_rises == rises && phy.writes == writes && phy.phy_register[register] == kept,
            $sformatf("%s was sent: %0d MDC edges, PHY register %04h", what, mdc_rises - rises,
                      phy.phy_register[register]));
    end else begin
      check(status == 0, $sformatf("%s answered status %0d", what, status));
      wait_mdio_idle(current);
      check(mdc_rises - rises >= 64 && mdc_rises - rises <= 65,
            $sformatf("%s gave %0d MDC edges", what, mdc_rises - rises));
      if (frame[25:21] != PHY_ADDRESS)
        check(phy.writes == writes && phy.reads == reads, $sformatf("%s answered by PHY %0d", what, PHY_ADDRESS));
      else if (frame[28])
        check(phy.writes == writes + 1 && phy.phy_register[register] == frame[15:0],
              $sformatf("%s not seen by the PHY, register holds %04h", what, phy.phy_register[register]));
      else
        check(phy.reads == reads + 1 && current[15:0] == kept,
              $sformatf("%s gave %04h, the PHY holds %04h", what, current[15:0], kept));
    end
  endtask

  task automatic mdio_write(input [4:0] address, input [4:0] register, input [15:0] data, input bit refused);
    mdio_access(8'h02, 32'd0, {3'b000, 1'b1, 2'b00, address, register, data}, refused);
  endtask

  task automatic test_mdio_link_check();
    integer k;
    logic [4:0] address;

    // writes that stop the link, at the PHY and at an absent address
    for (k = 0; k < 2; k = k + 1) begin
      address = k == 0 ? PHY_ADDRESS : 5'd17;
      mdio_write(address, 5'd0, 16'h5140, 1'b1);     // loopback
      mdio_write(address, 5'd0, 16'h1940, 1'b1);     // power-down
      mdio_write(address, 5'd0, 16'h1540, 1'b1);     // isolate
      mdio_write(address, 5'd0, 16'h0140, 1'b1);     // auto-negotiation off
      mdio_write(address, 5'd4, 16'h01E0, 1'b1);     // selector 0
      mdio_write(address, 5'd4, 16'h01E2, 1'b1);     // selector 2
      mdio_write(address, 5'd9, 16'h0100, 1'b1);     // 1000BASE-T full duplex withdrawn
      mdio_write(address, 5'd9, 16'h8200, 1'b1);     // test mode
      mdio_write(address, 5'd9, 16'h4200, 1'b1);
      mdio_write(address, 5'd9, 16'h2200, 1'b1);
      mdio_write(address, 5'd9, 16'h1200, 1'b1);     // manual master or slave
    end
    if ($test$plusargs("refuse_register_16")) mdio_write(PHY_ADDRESS, 5'd16, 16'h4C00, 1'b1);

    // writes and reads that keep it
    mdio_write(PHY_ADDRESS, 5'd0, 16'h9140, 1'b0);
    mdio_write(PHY_ADDRESS, 5'd0, 16'h1340, 1'b0);
    mdio_write(PHY_ADDRESS, 5'd4, 16'h01E1, 1'b0);
    mdio_write(PHY_ADDRESS, 5'd4, 16'h4C01, 1'b0);
    mdio_write(PHY_ADDRESS, 5'd9, 16'h0200, 1'b0);
    mdio_write(PHY_ADDRESS, 5'd9, 16'h0FFF, 1'b0);
    mdio_write(PHY_ADDRESS, 5'd16, 16'h0000, 1'b0);
    mdio_write(PHY_ADDRESS, 5'd16, 16'h4C00, 1'b0);  // bits that registers 0, 4 and 9 refuse
    mdio_write(5'd17, 5'd0, 16'h1140, 1'b0);
    mdio_access(8'h02, 32'd0, {3'b000, 1'b0, 2'b00, PHY_ADDRESS, 5'd0, 16'h4C00}, 1'b0);

    // read-modify-write on the data of a read of register 16
    mdio_access(8'h02, 32'd0, {3'b000, 1'b0, 2'b00, PHY_ADDRESS, 5'd16, 16'h0}, 1'b0);
    mdio_access(8'h03, 32'h13FF_0000, {3'b000, 1'b1, 2'b00, PHY_ADDRESS, 5'd0, 16'h1140}, 1'b1);
    mdio_access(8'h03, 32'h13FF_0000, {3'b000, 1'b1, 2'b00, PHY_ADDRESS, 5'd4, 16'h01E1}, 1'b1);
    mdio_access(8'h03, 32'h13FF_0000, {3'b000, 1'b1, 2'b00, PHY_ADDRESS, 5'd9, 16'h0200}, 1'b1);
    mdio_access(8'h03, 32'h13FF_0000, {3'b000, 1'b1, 2'b00, PHY_ADDRESS, 5'd17, 16'h0000}, 1'b0);
    mdio_access(8'h03, 32'h13FF_5C00, {3'b000, 1'b1, 2'b00, PHY_ADDRESS, 5'd0, 16'h1000}, 1'b0);
  endtask

  // PHY RESET MONITOR
  // The monitor samples rst_eth, reg_done, reg_last and phy_reset_n together at every eth
  // edge, so distances between them are exact in eth cycles. A request ends in the cycle in
  // which reg_done of its last command is high, and the wait is counted from that cycle.
  localparam integer PHY_SLACK = 2;

  integer expected_wait;               // 1 ms
  integer expected_length;             // 10 ms

  initial begin
    if (!$value$plusargs("phy_wait=%d", expected_wait)) expected_wait = 125000;
    if (!$value$plusargs("phy_length=%d", expected_length)) expected_length = 1250000;
  end

  integer eth_cycle = 0;
  integer eth_released_at = 0;
  integer request_end_at = 0;
  integer phy_fell_at = 0;
  integer phy_rose_at = 0;
  integer phy_falls = 0;
  bit     eth_reset_level = 1'b1;
  bit     phy_level = 1'b0;

  always @(posedge clk_eth) begin
    eth_cycle = eth_cycle + 1;
    if (eth_reset_level && rst_eth === 1'b0) eth_released_at = eth_cycle;
    eth_reset_level = rst_eth !== 1'b0;
    if (reg_done === 1'b1 && reg_last) request_end_at = eth_cycle;
    if (phy_level && phy_reset_n !== 1'b1) begin
      phy_falls = phy_falls + 1;
      phy_fell_at = eth_cycle;
    end
    if (!phy_level && phy_reset_n === 1'b1) phy_rose_at = eth_cycle;
    phy_level = phy_reset_n === 1'b1;
  end

  function automatic bit near(input integer measured, input integer expected);
    near = measured >= expected - PHY_SLACK && measured <= expected + PHY_SLACK;
  endfunction

  task automatic next_cycle();
    @(posedge clk_eth);
    #1;
  endtask

  task automatic wait_until_cycle(input integer target);
    while (eth_cycle < target) next_cycle();
  endtask

  task automatic expect_eth_hold(input string what);
    integer waited;
    waited = 0;
    while (!(phy_level && phy_rose_at > eth_released_at) && waited < expected_length + 10000) begin
      next_cycle();
      waited = waited + 1;
    end
    if (phy_level) begin
      $display("%s: phy_reset_n rose %0d eth cycles after the release", what, phy_rose_at - eth_released_at);
      check(near(phy_rose_at - eth_released_at, expected_length),
            $sformatf("%s: phy_reset_n rose %0d eth cycles after the release, expected %0d", what,
                      phy_rose_at - eth_released_at, expected_length));
    end else begin
      error($sformatf("%s: phy_reset_n still low %0d eth cycles after the release", what, waited));
    end
  endtask

  // Waits for the first fall after the given count of falls and checks it against the end of
  // the request that asked for it.
  task automatic expect_fall(input integer reference, input integer falls, input string what);
    while (phy_falls == falls && eth_cycle < reference + expected_wait + 10000) next_cycle();
    if (phy_falls > falls)
      $display("%s: phy_reset_n fell %0d eth cycles after the end of the request", what, phy_fell_at - reference);
    check(phy_falls == falls + 1 && near(phy_fell_at - reference, expected_wait),
          $sformatf("%s: phy_reset_n fell %0d times, last %0d eth cycles after the request, expected once after %0d",
                    what, phy_falls - falls, phy_fell_at - reference, expected_wait));
  endtask

  // Reads of PHY_CONTROL run back to back across the rise. A read presented after the rise
  // must give 0 and one completed before it must give 1, while a read across it may give
  // either.
  task automatic expect_rise(input string what);
    logic [7:0] status;
    logic [31:0] value;
    integer fell, reads, early_reads, late_reads;
    bit risen;
    fell = phy_fell_at;
    reads = 0;
    early_reads = 0;
    late_reads = 0;
    wait_until_cycle(fell + expected_length - 40);
    while (eth_cycle < fell + expected_length + 40 && reads < 100) begin
      risen = phy_rose_at > fell;
      read(12'h038, status, value);
      reads = reads + 1;
      if (risen) begin
        late_reads = late_reads + 1;
        check(status == 0 && value == 0, $sformatf("%s: PHY_CONTROL reads %0d %08h after the rise", what, status, value));
      end else if (phy_rose_at <= fell) begin
        early_reads = early_reads + 1;
        check(status == 0 && value == 1, $sformatf("%s: PHY_CONTROL reads %0d %08h before the rise", what, status, value));
      end
    end
    while (phy_rose_at <= fell && eth_cycle < fell + expected_length + 10000) next_cycle();
    if (phy_rose_at > fell) begin
      $display("%s: phy_reset_n low for %0d eth cycles", what, phy_rose_at - fell);
      check(near(phy_rose_at - fell, expected_length),
            $sformatf("%s: phy_reset_n rose %0d eth cycles after it fell, expected %0d", what,
                      phy_rose_at - fell, expected_length));
    end else begin
      error($sformatf("%s: phy_reset_n still low %0d eth cycles after it fell", what, eth_cycle - fell));
    end
    check(early_reads > 0 && late_reads > 0,
          $sformatf("%s: %0d reads before the rise and %0d after", what, early_reads, late_reads));
  endtask

  // PHY RESET
  task automatic test_phy_reset();
    integer falls, ended;
    expect_eth_hold("eth reset at the start");
    falls = phy_falls;
    expect_write(12'h038, 1, 0, 1, "PHY_CONTROL");
    ended = request_end_at;
    settle(2);
    #1;
    check(phy_level && phy_falls == falls, "phy_reset_n fell with the write of PHY_CONTROL, before the wait");
    expect_read(12'h038, 0, 1, "PHY_CONTROL in the wait");

    // An eth reset in the wait drops the PHY reset, so only the hold after it remains.
    wait_until_cycle(ended + expected_wait / 2);
    eth_reset_request = 1'b1;
    settle(30);
    eth_reset_request = 1'b0;
    @(negedge rst_eth);
    expect_read(12'h038, 0, 0, "PHY_CONTROL in the first cycle after the eth reset");
    expect_eth_hold("eth reset in the wait");
    falls = phy_falls;
    wait_until_cycle(phy_rose_at + expected_wait + 25000);
    check(phy_level && phy_falls == falls, "phy_reset_n fell after the eth hold, the reset in the wait was kept");
    expect_read(12'h038, 0, 0, "PHY_CONTROL after the eth hold");
  endtask

  // A write of 0 in the wait and in the pulse is answered and changes nothing.
  task automatic test_phy_reset_single();
    integer falls, ended;
    expect_eth_hold("eth reset");
    falls = phy_falls;
    expect_write(12'h038, 1, 0, 1, "PHY_CONTROL 1 alone");
    ended = request_end_at;

    // wait
    expect_read(12'h038, 0, 1, "PHY_CONTROL at the start of the wait");
    wait_until_cycle(ended + expected_wait / 2);
    expect_write(12'h038, 0, 0, 1, "PHY_CONTROL 0 in the wait");
    expect_read(12'h038, 0, 1, "PHY_CONTROL after a write of 0 in the wait");
    expect_fall(ended, falls, "PHY_CONTROL 1 alone");

    // pulse
    expect_read(12'h038, 0, 1, "PHY_CONTROL at the start of the pulse");
    wait_until_cycle(phy_fell_at + expected_length / 2);
    expect_write(12'h038, 0, 0, 1, "PHY_CONTROL 0 in the pulse");
    expect_read(12'h038, 0, 1, "PHY_CONTROL after a write of 0 in the pulse");
    expect_rise("PHY_CONTROL 1 alone");

    // after
    expect_read(12'h038, 0, 0, "PHY_CONTROL after the rise");
    wait_until_cycle(phy_rose_at + expected_wait + 25000);
    check(phy_level && phy_falls == falls + 1, "phy_reset_n fell again after the PHY reset");
  endtask

  // +no_cancel writes 1 again in place of the 0.
  task automatic test_phy_reset_cancel();
    logic [7:0] status;
    logic [31:0] value;
    integer falls, ended;
    expect_eth_hold("eth reset");
    falls = phy_falls;
    bus(8'h02, 12'h038, 0, 1, 1'b0, status, value);
    check(status == 0 && value == 1, $sformatf("PHY_CONTROL 1 as the first command: status %0d value %08h", status, value));
    bus(8'h02, 12'h038, 0, $test$plusargs("no_cancel") ? 1 : 0, 1'b1, status, value);
    check(status == 0 && value == 0, $sformatf("PHY_CONTROL 0 as the last command: status %0d value %08h", status, value));
    ended = request_end_at;
    expect_read(12'h038, 0, 0, "PHY_CONTROL after the cancelled reset");
    wait_until_cycle(ended + expected_wait + expected_length + 125000);
    check(phy_level && phy_falls == falls,
          $sformatf("phy_reset_n fell %0d times in the 12 ms after a cancelled reset", phy_falls - falls));
    expect_read(12'h038, 0, 0, "PHY_CONTROL 12 ms after the cancelled reset");
  endtask

  // The request goes on for 2000 eth cycles after the write. +count_from_write expects the
  // wait from the write's own completion.
  task automatic test_phy_reset_after_commands();
    logic [7:0] status;
    logic [31:0] value;
    integer falls, ended, written;
    expect_eth_hold("eth reset");
    falls = phy_falls;
    bus(8'h02, 12'h038, 0, 1, 1'b0, status, value);
    written = eth_cycle;
    check(status == 0 && value == 1, $sformatf("PHY_CONTROL 1 as the first command: status %0d value %08h", status, value));
    bus(8'h01, 12'h000, 0, 0, 1'b0, status, value);
    check(status == 0 && value == 32'h4A460001, "BOARD_ID read after PHY_CONTROL 1");
    settle(2000);
    bus(8'h02, 12'h100, 0, 12'h2A5, 1'b0, status, value);
    check(status == 0 && value == 12'h2A5, "SEED_THRESHOLD write after PHY_CONTROL 1");
    bus(8'h01, 12'h038, 0, 0, 1'b1, status, value);
    ended = request_end_at;
    check(status == 0 && value == 1, $sformatf("PHY_CONTROL read as the last command: status %0d value %08h", status, value));
    check(phy_level && phy_falls == falls, "phy_reset_n fell before the request ended");
    expect_fall($test$plusargs("count_from_write") ? written : ended, falls, "PHY_CONTROL 1 with commands after it");
    expect_rise("PHY_CONTROL 1 with commands after it");
    expect_read(12'h038, 0, 0, "PHY_CONTROL after the rise");
  endtask

  // A write of 1 in the first pulse must not start a reset of its own.
  task automatic test_phy_reset_again();
    integer falls, ended;
    expect_eth_hold("eth reset");

    // first reset
    falls = phy_falls;
    expect_write(12'h038, 1, 0, 1, "first PHY_CONTROL 1");
    ended = request_end_at;
    expect_fall(ended, falls, "first PHY reset");
    wait_until_cycle(phy_fell_at + expected_length / 2);
    expect_write(12'h038, 1, 0, 1, "PHY_CONTROL 1 in the first pulse");
    expect_rise("first PHY reset");
    expect_read(12'h038, 0, 0, "PHY_CONTROL after the first PHY reset");
    wait_until_cycle(phy_rose_at + expected_wait + 25000);
    check(phy_level && phy_falls == falls + 1,
          "phy_reset_n not high in the 1.2 ms after a PHY reset with a write of 1 in its pulse");

    // second reset
    falls = phy_falls;
    expect_write(12'h038, 1, 0, 1, "second PHY_CONTROL 1");
    ended = request_end_at;
    expect_read(12'h038, 0, 1, "PHY_CONTROL in the second wait");
    expect_fall(ended, falls, "second PHY reset");
    expect_rise("second PHY reset");
    expect_read(12'h038, 0, 0, "PHY_CONTROL after the second PHY reset");
  endtask

  // REBOOT
  task automatic test_reboot();
    logic [7:0] status;
    logic [31:0] value;
    real done_at, fell, rose;
    bus(8'h02, 12'h030, 0, 2, 1'b0, status, value);
    check(status == 0 && reconfig_n == 1'b1, "reboot before the request ended");
    bus(8'h01, 12'h000, 0, 0, 1'b1, status, value);
    done_at = $realtime;
    check(status == 0 && value == 32'h4A460001, "command after the reboot in the same request");
    wait (reconfig_n === 1'b0);
    fell = $realtime;
    wait (reconfig_n === 1'b1);
    rose = $realtime;
    check(fell - done_at >= 1.0e9 && fell - done_at < 1.05e9,
          $sformatf("reconfig_n fell %0.3f ms after the request", (fell - done_at) / 1.0e9));
    check(rose - fell > 0.99e6 && rose - fell < 1.1e6, $sformatf("reboot pulse of %0.3f us", (rose - fell) / 1.0e6));
  endtask

  task automatic run_test(input string name);
    if (name == "reset_values") test_reset_values();
    else if (name == "status_codes") test_status_codes();
    else if (name == "read_modify_write") test_read_modify_write();
    else if (name == "settings_event") test_settings_event();
    else if (name == "counter_clear") test_counter_clear();
    else if (name == "clear_snapshot") test_clear_snapshot();
    else if (name == "reset_in_acknowledge") test_reset_in_acknowledge();
    else if (name == "w1c") test_w1c();
    else if (name == "first_access") test_first_access();
    else if (name == "status_word") test_status_word();
    else if (name == "addresses") test_addresses();
    else if (name == "address_refusal") test_address_refusal();
    else if (name == "flash") test_flash();
    else if (name == "mdio") test_mdio();
    else if (name == "mdio_link_check") test_mdio_link_check();
    else if (name == "phy_reset") test_phy_reset();
    else if (name == "phy_reset_single") test_phy_reset_single();
    else if (name == "phy_reset_cancel") test_phy_reset_cancel();
    else if (name == "phy_reset_after_commands") test_phy_reset_after_commands();
    else if (name == "phy_reset_again") test_phy_reset_again();
    else if (name == "reboot") test_reboot();
    else error($sformatf("unknown test %s", name));
  endtask
