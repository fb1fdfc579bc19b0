// Board-level testbench of jf_top against the vector files of the reference model.
`timescale 1ps / 1fs

module tb_top;
  import tb_pkg::*;

  // PINS
  wire        bunch_clk_p;
  wire        ttc_data_p;
  wire [19:0] rx_data_p;
  wire [3:0]  rx_clk_p;
  wire [9:0]  tx_data_p;
  wire [1:0]  tx_clk_p;
  wire        busy_p;
  wire        rgmii_txc;
  wire [3:0]  rgmii_txd;
  wire        rgmii_tx_ctl;
  wire        rgmii_rxc;
  wire [3:0]  rgmii_rxd;
  wire        rgmii_rx_ctl;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire [5:0]  geo_addr = 6'b111111;
  reg         osc_25m = 1'b0;
  wire        flash_cs_n;
  wire        flash_mosi;
  wire        flash_miso;
  wire        reconfig_n;

  pullup (phy_mdio);
  pullup (flash_miso);

  // DRIVERS
  wire bunch_clock_line;
  reg  bunch_clock_on = 1'b1;

  timing_tx timing (
    .bunch_clock (bunch_clock_line),
    .ttc_data    (ttc_data_p)
  );

  // A scenario can hold the bunch clock low, which unlocks the main PLL and resets bunch and
  // proc together.
  assign bunch_clk_p = bunch_clock_line & bunch_clock_on;

  initial begin : bunch_clock_stop
    wait (plan_loaded);
    if (bunch_stop >= 0.0) begin
      #(bunch_stop - $realtime);
      bunch_clock_on = 1'b0;
      #(bunch_stop_length);
      bunch_clock_on = 1'b1;
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : links
      link_tx #(.GROUP(g)) group (
        .clock (rx_clk_p[g]),
        .data  (rx_data_p[5 * g +: 5])
      );
    end
  endgenerate

  // Local oscillator, unrelated to the bunch clock. A scenario can stop it, which unlocks the
  // eth PLL and resets the eth domain alone.
  always begin
    #20000;
    if (oscillator_stop >= 0.0 && $realtime >= oscillator_stop
        && $realtime < oscillator_stop + oscillator_length)
      osc_25m = 1'b0;
    else
      osc_25m = ~osc_25m;
  end

  wire        readout_valid;
  wire [31:0] readout_word;
  wire        readout_first;
  wire        readout_last;

  rgmii_host host (
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_txc     (rgmii_txc),
    .rgmii_txd     (rgmii_txd),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .phy_reset_n   (phy_reset_n),
    .readout_valid (readout_valid),
    .readout_word  (readout_word),
    .readout_first (readout_first),
    .readout_last  (readout_last)
  );

  // BOARD
  // A scenario can shorten the PHY reset counts, which the runner then passes as defines, each
  // only where jf_top declares it. The synthesized netlist has no parameters, so the default
  // instance takes none.
`ifdef LOOPBACK
  jf_standin dut (
`elsif TB_PHY_RESET_CYCLES
  jf_top #(
`ifdef TB_PHY_RESET_WAIT
    .PHY_RESET_WAIT  (`TB_PHY_RESET_WAIT),
`endif
    .PHY_RESET_CYCLES(`TB_PHY_RESET_CYCLES)
  ) dut (
`else
  jf_top dut (
`endif
    .bunch_clk_p  (bunch_clk_p),
    .ttc_data_p   (ttc_data_p),
    .rx_data_p    (rx_data_p),
    .rx_clk_p     (rx_clk_p),
    .tx_data_p    (tx_data_p),
    .tx_clk_p     (tx_clk_p),
    .busy_p       (busy_p),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio),
    .phy_reset_n  (phy_reset_n),
    .geo_addr     (geo_addr),
    .osc_25m      (osc_25m),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .reconfig_n   (reconfig_n)
  );

  // PHY MANAGEMENT AND FLASH
  mdio_phy phy (
    .mdc  (phy_mdc),
    .mdio (phy_mdio)
  );

  // The flash clock leaves on the configuration clock pin through USRMCLK, which has no port,
  // so it is read from the net that the primitive model keeps for the pin.
  wire flash_clock;
`ifdef LOOPBACK
  assign flash_clock = 1'b0;
`elsif NETLIST
  assign flash_clock = dut.\registers.flash.spi_clock .MCLK;
`else
  assign flash_clock = dut.registers.flash.spi_clock.MCLK;
`endif

  spi_flash flash (
    .cs_n (flash_cs_n),
    .sck  (flash_clock),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // MONITOR
  record_monitor monitor (
    .lane  (tx_data_p),
    .clock (tx_clk_p)
  );

  // FOUR-STATE CHECK
  // Only Icarus keeps X and Z. From the first aligned frame on, the board must be out of
  // reset with its PLLs locked, because it aligns on the first BCR after that.
  wire [15:0] control = {busy_p, tx_data_p, tx_clk_p, phy_reset_n, flash_cs_n, reconfig_n};
  reg xcheck_on = 1'b0;
  reg xcheck_reported = 1'b0;
  integer xcheck_samples = 0;

  task automatic check_control;
    integer i;
    xcheck_samples = xcheck_samples + 1;
    for (i = 0; i < 16; i = i + 1)
      if ((control[i] === 1'bx || control[i] === 1'bz) && !xcheck_reported) begin
        xcheck_reported = 1'b1;
        fail($sformatf("at %0.3f ns: control output %s is %b", $realtime / 1000.0,
                       control_name(i), control[i]));
      end
  endtask

  function automatic string control_name(input integer i);
    if (i == 15) return "busy_p";
    if (i >= 5) return $sformatf("tx_data_p[%0d]", i - 5);
    if (i >= 3) return $sformatf("tx_clk_p[%0d]", i - 3);
    if (i == 2) return "phy_reset_n";
    if (i == 1) return "flash_cs_n";
    return "reconfig_n";
  endfunction

  always @(control) if (xcheck_on) check_control();
  always @(posedge bunch_clk_p) if (xcheck_on) check_control();

  // BUSY PIN
  // A level set at time 0 may give no event, so the level at 1 ps is taken as the start.
  initial #1 busy_initial = busy_p === 1'b1;

  always begin
    @(busy_p);
    if (busy_changes < MAX_BUSY_CHANGES) begin
      busy_change_time[busy_changes] = $realtime;
      busy_change_value[busy_changes] = busy_p === 1'b1;
      busy_changes = busy_changes + 1;
    end
  end

  // REQUESTS SENT
  integer request_queued [0:MAX_REQUESTS-1];      // host queue number
  integer request_sequence [0:MAX_REQUESTS-1];
  real    request_answered [0:MAX_REQUESTS-1];    // last nibble of the answer, -1 for none
  real    request_answer_begin [0:MAX_REQUESTS-1];  // first preamble byte of the answer
  bit     request_reported [0:MAX_REQUESTS-1];
  logic [15:0] last_run_sequence = 16'd0;         // of the last request answered

  initial begin : requests_init
    integer r;
    for (r = 0; r < MAX_REQUESTS; r = r + 1) begin
      request_queued[r] = -1;
      request_reported[r] = 1'b0;
    end
  end

  // CHECK FILE
  // Items of the register checks that the plan has no entry for: read-modify-write masks,
  // new board addresses, frames that the board must drop, the management frames and flash
  // commands due at the pins, reboots, the host's PHY and the PHY resets due at the pins.
  localparam integer MAX_CHECKS = 256;
  localparam integer DROP_IDENTIFIER = 0, DROP_LENGTH = 1, DROP_EMPTY = 2, DROP_LONG = 3,
                     DROP_REPEAT = 4, DROP_BEHIND = 5, DROP_FCS = 6, DROP_CHECKSUM = 7,
                     DROP_PORT = 8, DROP_MAC = 9, DROP_PHY = 10;

  integer      modify_count = 0;
  integer      modify_request [0:MAX_CHECKS-1];
  integer      modify_command [0:MAX_CHECKS-1];
  logic [31:0] modify_value [0:MAX_CHECKS-1];
  integer      readdress_count = 0;
  integer      readdress_request [0:MAX_CHECKS-1];
  logic [47:0] readdress_mac [0:MAX_CHECKS-1];
  logic [31:0] readdress_ip [0:MAX_CHECKS-1];
  integer      drop_count = 0;
  real         drop_crossing [0:MAX_CHECKS-1];
  integer      drop_kind [0:MAX_CHECKS-1];
  logic [31:0] drop_tag [0:MAX_CHECKS-1];
  integer      drop_answers [0:MAX_CHECKS-1];      // answers with the tag when it was sent
  bit          drop_sent [0:MAX_CHECKS-1];
  integer      drop_number [0:MAX_CHECKS-1];       // host queue number
  integer      mdio_due_count = 0;
  integer      mdio_due_write [0:MAX_CHECKS-1];
  integer      mdio_due_phy [0:MAX_CHECKS-1];
  integer      mdio_due_register [0:MAX_CHECKS-1];
  logic [15:0] mdio_due_data [0:MAX_CHECKS-1];
  integer      spi_due_count = 0;
  logic [7:0]  spi_due_opcode [0:MAX_CHECKS-1];
  integer      spi_due_address [0:MAX_CHECKS-1];   // -1 for any
  integer      spi_due_bytes [0:MAX_CHECKS-1];     // -1 for any
  bit          spi_due_poll [0:MAX_CHECKS-1];      // a run of one or more of the opcode
  integer      reboot_count = 0;
  integer      reboot_request [0:7];
  real         phy_link_delay = -1.0;              // ps, -1 while the host ignores phy_reset_n
  integer      phy_pulse_count = 0;
  integer      phy_pulse_request [0:7];
  real         phy_pulse_wait [0:7];               // ps
  real         phy_pulse_length [0:7];             // ps
  integer      flip_count = 0;
  integer      flip_crossing [0:7];
  integer      flip_total [0:7];
  integer      flip_port [0:7];
  real         flip_step [0:7];                    // ps

  task automatic load_checks();
    string path;
    integer fd, code, a, b, c, d;
    reg [7:0] tag;
    logic [47:0] mac;
    real x;
    if (!$value$plusargs("checks=%s", path)) return;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open the check file %s", path));
      return;
    end
    while (1) begin
      code = $fscanf(fd, " %c", tag);
      if (code != 1) break;
      case (tag)
        "M": begin
          code = $fscanf(fd, "%d %d %h", a, b, c) == 3 && modify_count < MAX_CHECKS;
          if (code) begin
            modify_request[modify_count] = a;
            modify_command[modify_count] = b;
            modify_value[modify_count] = c;
            modify_count = modify_count + 1;
          end
        end
        "A": begin
          code = $fscanf(fd, "%d %h %h", a, mac, c) == 3 && readdress_count < MAX_CHECKS;
          if (code) begin
            readdress_request[readdress_count] = a;
            readdress_mac[readdress_count] = mac;
            readdress_ip[readdress_count] = c;
            readdress_count = readdress_count + 1;
          end
        end
        "D": begin
          code = $fscanf(fd, "%f %d", x, a) == 2 && drop_count < MAX_CHECKS;
          if (code) begin
            drop_crossing[drop_count] = x;
            drop_kind[drop_count] = a;
            drop_sent[drop_count] = 1'b0;
            drop_count = drop_count + 1;
          end
        end
        "F": begin
          code = $fscanf(fd, "%d %d %d %h", a, b, c, d) == 4 && mdio_due_count < MAX_CHECKS;
          if (code) begin
            mdio_due_write[mdio_due_count] = a;
            mdio_due_phy[mdio_due_count] = b;
            mdio_due_register[mdio_due_count] = c;
            mdio_due_data[mdio_due_count] = d;
            mdio_due_count = mdio_due_count + 1;
          end
        end
        "S": begin
          code = $fscanf(fd, "%h %d %d %d", a, b, c, d) == 4 && spi_due_count < MAX_CHECKS;
          if (code) begin
            spi_due_opcode[spi_due_count] = a;
            spi_due_address[spi_due_count] = b;
            spi_due_bytes[spi_due_count] = c;
            spi_due_poll[spi_due_count] = d != 0;
            spi_due_count = spi_due_count + 1;
          end
        end
        "B": begin
          code = $fscanf(fd, "%d", a) == 1 && reboot_count < 8;
          if (code) begin
            reboot_request[reboot_count] = a;
            reboot_count = reboot_count + 1;
          end
        end
        "L": code = $fscanf(fd, "%f", phy_link_delay) == 1 && phy_link_delay >= 0.0;
        "T": begin
          code = $fscanf(fd, "%d %d %d %f", a, b, c, x) == 4 && flip_count < 8;
          if (code) begin
            flip_crossing[flip_count] = a;
            flip_total[flip_count] = b;
            flip_port[flip_count] = c;
            flip_step[flip_count] = x;
            flip_count = flip_count + 1;
          end
        end
        "P": begin
          code = $fscanf(fd, "%d %d %d", a, b, c) == 3 && phy_pulse_count < 8;
          if (code) begin
            phy_pulse_request[phy_pulse_count] = a;
            phy_pulse_wait[phy_pulse_count] = 8000.0 * b;
            phy_pulse_length[phy_pulse_count] = 8000.0 * c;
            phy_pulse_count = phy_pulse_count + 1;
          end
        end
        default: code = 0;
      endcase
      if (!code) begin
        fail($sformatf("check file %s: entry with tag %c cannot be read", path, tag));
        break;
      end
    end
    $fclose(fd);
  endtask

  function automatic [31:0] modify_mask(input integer r, input integer k);
    integer i;
    modify_mask = 32'd0;
    for (i = 0; i < modify_count; i = i + 1)
      if (modify_request[i] == r && modify_command[i] == k) modify_mask = modify_value[i];
  endfunction

  // A write to the MAC or IP override applies from the frames after its answer, which still
  // leaves from the old address.
  task automatic readdress(input integer r);
    integer i;
    for (i = 0; i < readdress_count; i = i + 1)
      if (readdress_request[i] == r) begin
        host.board_mac = readdress_mac[i];
        host.board_ip = readdress_ip[i];
        $display("host: board at %012h %08h from %0.3f ns", host.board_mac, host.board_ip,
                 $realtime / 1000.0);
      end
  endtask

  function automatic integer answers_with_tag(input [31:0] tag);
    integer n;
    answers_with_tag = 0;
    for (n = 0; n < host.frame_count && n < host.MAX_FRAMES; n = n + 1)
      if (host.frame_kind[n] == host.KIND_RESPONSE && host.frame_tag[n] == tag)
        answers_with_tag = answers_with_tag + 1;
  endfunction

  // DROPPED FRAMES
  // Each is a request that reads BOARD_ID, broken in one way. A repeated or old sequence
  // number is taken from the last request answered, so the answers with it must not grow.
  task automatic send_dropped(input integer d);
    integer k, commands, payload, number;
    logic [15:0] sequence_number, identifier;
    commands = drop_kind[d] == DROP_EMPTY ? 0 : drop_kind[d] == DROP_LONG ? 65 : 1;
    for (k = 0; k < commands; k = k + 1) begin
      host.command_opcode[k] = 8'h01;
      host.command_address[k] = 32'h000;
      host.command_mask[k] = 32'd0;
      host.command_data[k] = 32'd0;
    end
    if (drop_kind[d] == DROP_REPEAT) begin
      sequence_number = last_run_sequence;
    end else if (drop_kind[d] == DROP_BEHIND) begin
      sequence_number = last_run_sequence - 16'd100;
    end else begin
      sequence_number = host.next_sequence;
      host.next_sequence = host.next_sequence + 1;
    end
    identifier = drop_kind[d] == DROP_IDENTIFIER ? 16'h4A47 : 16'h4A46;
    drop_tag[d] = {identifier, sequence_number};
    drop_answers[d] = answers_with_tag(drop_tag[d]);

    host.build_request_words(sequence_number, commands, identifier);
    payload = 4 + 16 * commands;
    if (drop_kind[d] == DROP_LENGTH) begin
      host.put32(host.payload_offset() + 8 + payload, 32'd0);
      payload = payload + 4;
    end
    host.build_udp(drop_kind[d] == DROP_MAC ? 48'h02_00_00_00_00_99 : host.board_mac,
                   host.board_ip, drop_kind[d] == DROP_PORT ? 50002 : 50000, payload,
                   drop_kind[d] == DROP_CHECKSUM ? 2 : 0);
    host.queue_frame(drop_kind[d] == DROP_FCS, 1'b1, -1, number);
    drop_number[d] = number;
    drop_sent[d] = 1'b1;
    $display("DROPPED %0d kind %0d, word 0 %08h, queued at %0.3f ns", d, drop_kind[d],
             drop_tag[d], $realtime / 1000.0);
  endtask

  // A frame of kind DROP_PHY is a good request that must meet the PHY in reset or without
  // link, and every other kind must reach the board.
  task automatic check_drops;
    integer d, answers;
    bit good, lost;
    string where;
    for (d = 0; d < drop_count; d = d + 1) begin
      answers = drop_sent[d] ? answers_with_tag(drop_tag[d]) : -1;
      lost = drop_sent[d] && host.sent_count > drop_number[d]
             && host.sent_lost[drop_number[d] % host.MAX_FRAMES];
      good = drop_sent[d] && answers == drop_answers[d] && lost == (drop_kind[d] == DROP_PHY);
      where = !drop_sent[d] ? "not sent" : lost ? "lost in the PHY" : "passed the PHY";
      $display("DROP %0d %s kind %0d, word 0 %08h, %0d answers, %0d before it was sent, %s", d,
               good ? "PASS" : "FAIL", drop_kind[d], drop_tag[d], answers, drop_answers[d], where);
      if (!good) fail($sformatf("frame %0d that the board must drop was answered, not sent or not where it was due", d));
    end
  endtask

  // MANAGEMENT FRAMES
  task automatic check_mdio;
    integer i;
    bit good;
    for (i = 0; i < mdio_due_count || i < phy.frame_count; i = i + 1) begin
      if (i >= phy.MAX_FRAMES) break;
      good = i < mdio_due_count && i < phy.frame_count
             && phy.frame_write[i] == mdio_due_write[i] && phy.frame_phy[i] == mdio_due_phy[i]
             && phy.frame_register[i] == mdio_due_register[i]
             && phy.frame_data[i] == mdio_due_data[i];
      $write("MDIO %0d %s ", i, good ? "PASS" : "FAIL");
      if (i < phy.frame_count)
        $write("%s PHY %0d register %0d data %04h at %0.3f ns, ", phy.frame_write[i] ? "write" : "read",
               phy.frame_phy[i], phy.frame_register[i], phy.frame_data[i],
               phy.frame_time[i] / 1000.0);
      else
        $write("no frame, ");
      if (i < mdio_due_count)
        $display("expected %s PHY %0d register %0d data %04h", mdio_due_write[i] ? "write" : "read",
                 mdio_due_phy[i], mdio_due_register[i], mdio_due_data[i]);
      else
        $display("none expected");
      if (!good) fail($sformatf("management frame %0d differs", i));
    end
  endtask

  // FLASH COMMANDS
  // A due entry marked poll takes a run of one or more commands with its opcode.
  task automatic check_spi;
    integer i, j, run;
    bit good;
    j = 0;
    for (i = 0; i < spi_due_count; i = i + 1) begin
      run = 0;
      if (spi_due_poll[i]) begin
        while (j < flash.command_count && j < flash.MAX_COMMANDS
               && flash.command_opcode[j] == spi_due_opcode[i]) begin
          run = run + 1;
          j = j + 1;
        end
        good = run > 0;
        $display("SPI %0d %s %0d commands %02h, expected one or more", i, good ? "PASS" : "FAIL",
                 run, spi_due_opcode[i]);
      end else if (j < flash.command_count && j < flash.MAX_COMMANDS) begin
        good = flash.command_opcode[j] == spi_due_opcode[i]
               && (spi_due_address[i] < 0 || flash.command_address[j] == spi_due_address[i])
               && (spi_due_bytes[i] < 0 || flash.command_bytes[j] == spi_due_bytes[i]);
        $display("SPI %0d %s command %02h address %06h and %0d bytes at %0.3f ns, expected %02h address %0h and %0d bytes",
                 i, good ? "PASS" : "FAIL", flash.command_opcode[j], flash.command_address[j],
                 flash.command_bytes[j], flash.command_time[j] / 1000.0, spi_due_opcode[i],
                 spi_due_address[i], spi_due_bytes[i]);
        j = j + 1;
      end else begin
        good = 1'b0;
        $display("SPI %0d FAIL no command, expected %02h", i, spi_due_opcode[i]);
      end
      if (!good) fail($sformatf("flash command %0d differs", i));
    end
    if (j < flash.command_count) begin
      $display("SPI %0d FAIL %0d commands more than expected, the next %02h", spi_due_count,
               flash.command_count - j, j < flash.MAX_COMMANDS ? flash.command_opcode[j] : 8'h00);
      fail("the flash saw commands that were not expected");
    end
  endtask

  // REBOOT
  // reconfig_n falls 1 ms after the last command of the request has completed, which lies
  // between the arrival of the request and its answer, and stays low for 1 us.
  real    reconfig_fall [0:7];
  real    reconfig_rise [0:7];
  integer reconfig_falls = 0;
  integer reconfig_rises = 0;

  always @(negedge reconfig_n) if (plan_loaded) begin
    if (reconfig_falls < 8) reconfig_fall[reconfig_falls] = $realtime;
    reconfig_falls = reconfig_falls + 1;
  end

  always @(posedge reconfig_n) if (plan_loaded && reconfig_falls > 0) begin
    if (reconfig_rises < 8) reconfig_rise[reconfig_rises] = $realtime;
    reconfig_rises = reconfig_rises + 1;
  end

  task automatic check_reboots;
    integer i, r;
    real arrived, answered, fall, low;
    bit good;
    if (reconfig_falls > reboot_count) begin
      $display("REBOOT %0d FAIL reconfig_n fell %0d times for %0d reboots", reboot_count,
               reconfig_falls, reboot_count);
      fail("reconfig_n fell without a reboot");
    end
    for (i = 0; i < reboot_count; i = i + 1) begin
      r = reboot_request[i];
      arrived = host.sent_end[request_queued[r] % host.MAX_FRAMES];
      answered = request_answered[r];
      fall = i < reconfig_falls ? reconfig_fall[i] : -1.0;
      low = i < reconfig_rises ? reconfig_rise[i] - fall : -1.0;
      good = answered > 0.0 && fall > answered && fall - 1.0e9 >= arrived - 8000.0
             && fall - 1.0e9 <= answered + 8000.0 && low >= 992000.0 && low <= 1008000.0;
      $display("REBOOT %0d %s request %0d arrived %0.3f ns, answered %0.3f ns, reconfig_n low from %0.3f ns for %0.3f ns",
               i, good ? "PASS" : "FAIL", r, arrived / 1000.0, answered / 1000.0, fall / 1000.0,
               low / 1000.0);
      if (!good) fail($sformatf("reboot %0d is not a 1 us pulse 1 ms after its request", i));
    end
  endtask

  // PHY RESET
  // The power-up hold of phy_reset_n ends with its first rise, and every fall after it must be
  // a planned pulse. With the default counts the pin never rises within a run, so only the
  // scenarios that shorten them see a pulse, and only they let the host obey the pin.
  localparam integer MAX_PHY_EDGES = 8;
  real    phy_rise [0:MAX_PHY_EDGES-1];
  real    phy_fall [0:MAX_PHY_EDGES-1];
  integer phy_rises = 0;
  integer phy_falls = 0;

  always @(posedge phy_reset_n) begin
    if (phy_rises < MAX_PHY_EDGES) phy_rise[phy_rises] = $realtime;
    phy_rises = phy_rises + 1;
  end

  always @(negedge phy_reset_n) if (phy_rises > 0) begin
    if (phy_falls < MAX_PHY_EDGES) phy_fall[phy_falls] = $realtime;
    phy_falls = phy_falls + 1;
  end

  // The wait starts when the last command of the request completes, which the pins do not
  // show. On an idle transmitter the answer follows within a few cycles, so the wait is
  // counted from the first preamble byte of the answer at the transmit pins and must start
  // from 10 eth cycles before it to 2 after it, and after the end of the request at the
  // receive pins. The answer must be in before the fall.
  task automatic check_phy_resets;
    integer i, r;
    real arrived, answer_begin, answered, fall, low, start;
    bit good;
    if (phy_link_delay >= 0.0 && phy_falls > phy_pulse_count) begin
      $display("PHY RESET %0d FAIL phy_reset_n fell %0d times after its power-up release for %0d planned pulses",
               phy_pulse_count, phy_falls, phy_pulse_count);
      fail("phy_reset_n fell without a planned PHY reset");
    end
    for (i = 0; i < phy_pulse_count; i = i + 1) begin
      r = phy_pulse_request[i];
      arrived = request_queued[r] < 0 ? -1.0
                : host.sent_end[request_queued[r] % host.MAX_FRAMES];
      answer_begin = request_answered[r] > 0.0 ? request_answer_begin[r] : -1.0;
      answered = request_answered[r];
      fall = i < phy_falls && i < MAX_PHY_EDGES ? phy_fall[i] : -1.0;
      low = i + 1 < phy_rises && i + 1 < MAX_PHY_EDGES && fall > 0.0 ? phy_rise[i + 1] - fall
            : -1.0;
      start = fall - phy_pulse_wait[i];
      good = answered > 0.0 && fall > answered && start >= arrived
             && start >= answer_begin - 80000.0 && start <= answer_begin + 16000.0
             && low >= phy_pulse_length[i] - 16000.0 && low <= phy_pulse_length[i] + 16000.0;
      $write("PHY RESET %0d %s request %0d arrived %0.3f ns, ", i, good ? "PASS" : "FAIL", r,
             arrived / 1000.0);
      if (answered > 0.0)
        $write("answer from %0.3f to %0.3f ns, ", answer_begin / 1000.0, answered / 1000.0);
      else
        $write("no answer, ");
      if (fall < 0.0) $display("phy_reset_n never fell after its power-up release");
      else if (low < 0.0) $display("phy_reset_n low from %0.3f ns and never rose", fall / 1000.0);
      else $display("phy_reset_n low from %0.3f ns for %0.3f ns, so the wait started %0.1f eth cycles before the answer and %0.1f after the request",
                    fall / 1000.0, low / 1000.0, (answer_begin - start) / 8000.0,
                    (start - arrived) / 8000.0);
      if (!good)
        fail($sformatf("PHY reset %0d is not a pulse of %0.0f ns, %0.0f ns after request %0d", i,
                       phy_pulse_length[i] / 1000.0, phy_pulse_wait[i] / 1000.0, r));
    end
  endtask

  // REGISTER BUS
  reg registers_done = 1'b0;

  task automatic register_write(input integer address, input integer data);
    logic [7:0] status;
    host.write_register(address, data, status);
    if (status != 8'd0)
      fail($sformatf("write of %08h to %03h answered status %0d", data, address, status));
  endtask

  task automatic register_read(input integer address, output logic [31:0] value);
    logic [7:0] status;
    host.read_register(address, status, value);
    if (status != 8'd0) fail($sformatf("read of %03h answered status %0d", address, status));
  endtask

  initial begin : registers
    integer i, fd, drop, w;
    logic [31:0] value;
    real deadline;
    wait (plan_loaded);
    if (setup_count == 0 && write_count == 0 && counter_count == 0 && ping_count == 0
        && request_count == 0) begin
      registers_done = 1'b1;
      disable registers;
    end

    // settings, then read back
    // The eth PLL model locks after 64 oscillator periods (2.56 us), and a request that
    // arrives before the eth reset ends is lost. A host that obeys phy_reset_n also waits for
    // its link.
    #(6000000.0);
    while (!host.link_up()) #(100000.0);
    register_read(32'h000, value);
    if (value != 32'h4A460001) fail($sformatf("BOARD_ID reads %08h", value));
    write_settings();
    if ($realtime > bunch_time(message_count > 0 ? message_crossing[0] : 24.0 * pre_frames - 12.0))
      fail("the settings were not in place before the aligning BCR");

    // writes, requests with expected answers and host stalls during the run
    fork
      begin : timed_requests
        integer q, r, u, d;
        real next_q, next_r, next_u, next_d;
        q = 0;
        r = 0;
        u = 0;
        d = 0;
        while (q < write_count || r < request_count || u < setup_again_count
               || d < drop_count) begin
          next_q = q < write_count ? bunch_time(write_crossing[q]) : 1.0e30;
          next_r = r < request_count ? bunch_time(request_crossing[r]) : 1.0e30;
          next_u = u < setup_again_count ? bunch_time(setup_again_crossing[u]) : 1.0e30;
          next_d = d < drop_count ? bunch_time(drop_crossing[d]) : 1.0e30;
          if (next_d < next_q && next_d < next_r && next_d < next_u) begin
            if (next_d > $realtime) #(next_d - $realtime);
            send_dropped(d);
            d = d + 1;
          end else if (next_q <= next_r && next_q <= next_u) begin
            if (next_q > $realtime) #(next_q - $realtime);
            register_write(write_address[q], write_value[q]);
            $display("WRITE %0d %03h %08h done at %0.3f ns", write_crossing[q],
                     write_address[q], write_value[q], $realtime / 1000.0);
            q = q + 1;
          end else if (next_r <= next_u) begin
            if (next_r > $realtime) #(next_r - $realtime);
            send_requests(r, r);
          end else begin
            if (next_u > $realtime) #(next_u - $realtime);
            write_settings();
            u = u + 1;
          end
        end
      end
      for (w = 0; w < ping_count; w = w + 1) ping_burst(w);
      for (w = 0; w < flip_count; w = w + 1) port_flips(w);
    join

    // every datagram, then the counters
    deadline = bunch_time(readout_deadline);
    while (host.datagram_count < datagrams_due && $realtime < deadline) #(100000.0);
    $display("readout: %0d datagrams of %0d due at %0.3f us", host.datagram_count,
             datagrams_due, $realtime / 1.0e6);
    #(1500000.0);
    for (i = 0; i < counter_count; i = i + 1) begin
      register_read(counter_address[i], value);
      $display("COUNTER %03h %08h", counter_address[i], value);
    end

    // datagrams for the comparison with the model
    if (!$value$plusargs("drop_datagram=%d", drop)) drop = -1;
    fd = $fopen("readout.txt", "w");
    for (i = 0; i < host.frame_count && i < host.MAX_FRAMES; i = i + 1)
      if (host.frame_kind[i] == host.KIND_READOUT && host.frame_tag[i] != drop) begin
        $fwrite(fd, "G %0d %0.0f %0.0f %0d", host.frame_tag[i], host.frame_first[i],
                host.frame_last[i], host.frame_words[i]);
        for (w = 0; w < host.frame_words[i]; w = w + 1)
          $fwrite(fd, " %08h", host.readout_store[host.frame_offset[i] + w]);
        $fwrite(fd, "\n");
      end
    $fwrite(fd, "U 0 %0d\n", busy_initial);
    for (i = 0; i < busy_changes; i = i + 1)
      $fwrite(fd, "U %0.0f %0d\n", busy_change_time[i], busy_change_value[i]);
    $fclose(fd);
    registers_done = 1'b1;
  end

  task automatic write_settings;
    integer i;
    logic [31:0] value;
    for (i = 0; i < setup_count; i = i + 1) register_write(setup_address[i], setup_value[i]);
    for (i = 0; i < setup_count; i = i + 1) begin
      register_read(setup_address[i], value);
      if (value != setup_value[i])
        fail($sformatf("register %03h reads %08h after a write of %08h", setup_address[i],
                       value, setup_value[i]));
    end
    $display("registers: %0d written and read back by %0.3f us", setup_count,
             $realtime / 1.0e6);
  endtask

  // REQUESTS WITH EXPECTED ANSWERS
  // A request and the ones chained behind it by a gap are queued together, so the gaps hold
  // at the pins, and each answer is then checked command by command.

  task automatic send_requests(input integer first, output integer next);
    integer r, k, c, index;
    logic [7:0] status;
    logic [31:0] value;
    bit good;
    next = first + 1;
    while (next < request_count && request_gap[next] >= 0) next = next + 1;
    host.hold_sending = 1'b1;
    for (r = first; r < next; r = r + 1) begin
      for (k = 0; k < request_commands[r]; k = k + 1) begin
        c = request_first[r] + k;
        host.command_opcode[k] = command_opcode[c];
        host.command_address[k] = command_address[c];
        host.command_mask[k] = modify_mask(r, k);
        host.command_data[k] = command_data[c];
      end
      request_sequence[r] = host.next_sequence;
      host.next_sequence = host.next_sequence + 1;
      host.next_gap = request_gap[r] > 0 ? request_gap[r] : 0;
      // Icarus crashes on an array element as the output of a task in another module.
      host.send_request(request_sequence[r][15:0], request_commands[r], index);
      request_queued[r] = index;
    end
    host.hold_sending = 1'b0;

    // Answers come in request order, so the last one bounds the wait for the others, some
    // of which may be lost by design.
    host.wait_response({16'h4A46, request_sequence[next - 1][15:0]}, 0, 1.0e8, index);
    for (r = first; r < next; r = r + 1) begin
      host.wait_response({16'h4A46, request_sequence[r][15:0]}, 0, 1.0e6, index);
      request_answered[r] = index < 0 ? -1.0 : host.frame_last[index % host.MAX_FRAMES];
      request_answer_begin[r] = index < 0 ? -1.0 : host.frame_begin[index % host.MAX_FRAMES];
      if (index >= 0) last_run_sequence = request_sequence[r][15:0];
      for (k = 0; k < request_commands[r]; k = k + 1) begin
        c = request_first[r] + k;
        status = index < 0 ? 8'hFF : host.response_status(index, k);
        value = index < 0 ? 32'd0 : host.response_value(index, k);
        // status -2 allows a request that is never answered
        good = command_status[c] == -2 && status == 8'hFF
               || (command_status[c] == -1 || status == command_status[c]
                   || command_status[c] == -2 && status == 8'd0)
                  && (value & command_mask[c]) == command_value[c];
        $write("REQUEST %0d %0d %s sent %0.3f ns, answered %0.3f ns, ", r, k,
               good ? "PASS" : "FAIL",
               host.sent_first[request_queued[r] % host.MAX_FRAMES] / 1000.0,
               index < 0 ? -1.0 : host.frame_last[index % host.MAX_FRAMES] / 1000.0);
        $write("opcode %0d address %03h status %0d value %08h, ", command_opcode[c],
               command_address[c], status, value);
        $display("expected status %0d value %08h under %08h", command_status[c],
                 command_value[c], command_mask[c]);
        if (!good)
          fail($sformatf("request %0d command %0d answered status %0d value %08h", r, k,
                         status, value));
      end
      request_reported[r] = 1'b1;
      readdress(r);
    end
  endtask

  // READOUT PORT FLIPS
  // Each request writes READOUT_PORT with 0 and then with the host's port, so the port is 0
  // for about one command time. Request k leaves k steps after the answer to the one before,
  // which moves the writes across the cycles of the readout traffic.
  task automatic port_flips(input integer w);
    integer k, number, index, right, first_bad, from;
    logic [15:0] sequence_number;
    real first_sent, last_answer;
    bit good;
    if (bunch_time(flip_crossing[w]) > $realtime) #(bunch_time(flip_crossing[w]) - $realtime);
    right = 0;
    first_bad = -1;
    first_sent = $realtime;
    last_answer = -1.0;
    for (k = 0; k < flip_total[w]; k = k + 1) begin
      if (k > 0) #(k * flip_step[w]);
      host.command_opcode[0] = 8'h02;
      host.command_address[0] = 32'h020;
      host.command_mask[0] = 32'd0;
      host.command_data[0] = 32'd0;
      host.command_opcode[1] = 8'h02;
      host.command_address[1] = 32'h020;
      host.command_mask[1] = 32'd0;
      host.command_data[1] = flip_port[w];
      sequence_number = host.next_sequence[15:0];
      host.next_sequence = host.next_sequence + 1;
      from = host.frame_count;
      host.send_request(sequence_number, 2, number);
      host.wait_response({16'h4A46, sequence_number}, from, 1.0e8, index);
      good = index >= 0 && host.response_status(index, 0) == 8'd0
             && host.response_status(index, 1) == 8'd0
             && host.response_value(index, 0) == 32'd0
             && host.response_value(index, 1) == flip_port[w];
      if (index >= 0) last_answer = host.frame_last[index % host.MAX_FRAMES];
      if (good) right = right + 1;
      else if (first_bad < 0) first_bad = k;
    end
    $write("PORT FLIPS %0d %s %0d of %0d requests answered as written, from %0.3f to %0.3f us",
           w, first_bad < 0 ? "PASS" : "FAIL", right, flip_total[w], first_sent / 1.0e6,
           last_answer / 1.0e6);
    if (first_bad < 0) $display("");
    else $display(", request %0d the first not", first_bad);
    if (first_bad >= 0)
      fail($sformatf("readout port flip %0d of burst %0d was not answered as written", first_bad,
                     w));
  endtask

  // Requests still waiting at the end of the run are listed, so the log names them.
  task automatic report_open_requests;
    integer r, k, c;
    for (r = 0; r < request_count; r = r + 1)
      if (!request_reported[r])
        for (k = 0; k < request_commands[r]; k = k + 1) begin
          c = request_first[r] + k;
          if (request_queued[r] < 0 || host.sent_count <= request_queued[r])
            $write("REQUEST %0d %0d FAIL not sent by the end of the run, ", r, k);
          else if (host.sent_lost[request_queued[r] % host.MAX_FRAMES])
            $write("REQUEST %0d %0d FAIL sent %0.3f ns and lost in the PHY, ", r, k,
                   host.sent_first[request_queued[r] % host.MAX_FRAMES] / 1000.0);
          else
            $write("REQUEST %0d %0d FAIL sent %0.3f ns, no answer by the end of the run, ", r, k,
                   host.sent_first[request_queued[r] % host.MAX_FRAMES] / 1000.0);
          $display("opcode %0d address %03h, expected status %0d value %08h under %08h",
                   command_opcode[c], command_address[c], command_status[c], command_value[c],
                   command_mask[c]);
        end
  endtask

  // Identical echo requests queue up while the host holds them and then leave back to back,
  // so the echo replies, which take the transmitter before readout, hold the datagrams back.
  task automatic ping_burst(input integer w);
    integer k, number;
    if (bunch_time(ping_crossing[w]) > $realtime) #(bunch_time(ping_crossing[w]) - $realtime);
    host.hold_sending = 1'b1;
    host.extra_gap = ping_gap[w];
    for (k = 0; k < ping_total[w]; k = k + 1)
      host.send_ping(16'h7000 + w, 16'd1, ping_length[w], number);
    host.hold_sending = 1'b0;
    host.wait_sent(number);
    host.extra_gap = 0;
    $display("PINGS %0d of %0d bytes from crossing %0d sent by %0.3f ns", ping_total[w],
             ping_length[w], ping_crossing[w], $realtime / 1000.0);
  endtask

  // REACH PROBES
  // The probe leaves again with a new number every period while no answer has come, and an
  // answer to any of its copies counts. The first answer must arrive within the bound from
  // the first send and give the expected values.
  bit reaches_done = 1'b0;

  initial begin : reach_probes
    integer p, k, c, queued, index, tries, scanned;
    logic [15:0] first_number, number, tag;
    logic [7:0] status;
    logic [31:0] value;
    real first_sent, next_send, answered_at;
    bit good;
    wait (plan_loaded);
    for (p = 0; p < reach_count; p = p + 1) begin
      if (bunch_time(reach_crossing[p]) > $realtime) #(bunch_time(reach_crossing[p]) - $realtime);
      first_sent = $realtime;
      first_number = host.next_sequence[15:0];
      scanned = host.frame_count;
      index = -1;
      tries = 0;
      while (index < 0 && $realtime - first_sent < reach_bound[p]) begin
        for (k = 0; k < reach_commands[p]; k = k + 1) begin
          c = reach_first[p] + k;
          host.command_opcode[k] = command_opcode[c];
          host.command_address[k] = command_address[c];
          host.command_mask[k] = 32'd0;
          host.command_data[k] = command_data[c];
        end
        number = host.next_sequence[15:0];
        host.next_sequence = host.next_sequence + 1;
        host.send_request(number, reach_commands[p], queued);
        tries = tries + 1;
        next_send = $realtime + reach_period[p];
        while (index < 0 && $realtime < next_send) begin
          #(1000);
          for (k = scanned; k < host.frame_count && index < 0; k = k + 1) begin
            tag = host.frame_tag[k % host.MAX_FRAMES][15:0];
            if (host.frame_kind[k % host.MAX_FRAMES] == host.KIND_RESPONSE
                && host.frame_tag[k % host.MAX_FRAMES][31:16] == 16'h4A46
                && tag - first_number <= number - first_number)
              index = k;
          end
          scanned = k;
        end
      end
      answered_at = index < 0 ? -1.0 : host.frame_last[index % host.MAX_FRAMES];
      good = index >= 0 && answered_at - first_sent <= reach_bound[p];
      for (k = 0; k < reach_commands[p] && good; k = k + 1) begin
        c = reach_first[p] + k;
        status = host.response_status(index, k);
        value = host.response_value(index, k);
        if (command_status[c] >= 0 && status != command_status[c]
            || (value & command_mask[c]) != command_value[c]) begin
          good = 1'b0;
          $display("REACH %0d command %0d: opcode %0d address %03h status %0d value %08h, expected status %0d value %08h under %08h",
                   p, k, command_opcode[c], command_address[c], status, value, command_status[c],
                   command_value[c], command_mask[c]);
        end
      end
      $write("REACH %0d %s first sent %0.3f ns, %0d sends %0.0f ns apart, ", p,
             good ? "PASS" : "FAIL", first_sent / 1000.0, tries, reach_period[p] / 1000.0);
      if (index < 0) $display("no answer, bound %0.0f ns", reach_bound[p] / 1000.0);
      else $display("copy %0d answered %0.3f ns, bound %0.0f ns",
                    host.frame_tag[index % host.MAX_FRAMES][15:0] - first_number + 1,
                    answered_at / 1000.0, reach_bound[p] / 1000.0);
      if (!good) fail($sformatf("reach probe %0d not answered as expected within %0.0f ns", p,
                                reach_bound[p] / 1000.0));
    end
    reaches_done = 1'b1;
  end

  initial begin : reach_end
    wait (plan_loaded);
    #(bunch_time(end_crossing) - $realtime - 1000.0);
    if (!reaches_done) fail("reach probes were still under way at the end of the run");
  end

  // ETH RESET
  // Frames cut by the stopped transmit clock are logged, not errors, and the datagram numbers
  // start again from 0 after the reset.
  initial begin : oscillator_watch
    wait (plan_loaded);
    if (oscillator_stop >= 0.0) begin
      #(oscillator_stop - $realtime);
      host.cut_allowed = 1'b1;
      host.datagram_number = 0;
      #(oscillator_length + 4000000.0);
      host.cut_allowed = 1'b0;
      $display("host: %0d frames cut in the eth reset", host.cut_frames);
    end
  end

  // RESET EDGES
  // The reset synchronizer outputs are read only to show where an access fell against the
  // release. No check of the design uses them.
  real release_time [0:2];
  real assert_time [0:2];

  initial begin : reset_edges_init
    integer d;
    for (d = 0; d < 3; d = d + 1) begin
      release_time[d] = -1.0;
      assert_time[d] = -1.0;
    end
  end

`ifndef LOOPBACK
  always @(posedge dut.rst_bunch) assert_time[0] = $realtime;
  always @(negedge dut.rst_bunch) release_time[0] = $realtime;
  always @(posedge dut.rst_proc) assert_time[1] = $realtime;
  always @(negedge dut.rst_proc) release_time[1] = $realtime;
  always @(posedge dut.rst_eth) assert_time[2] = $realtime;
  always @(negedge dut.rst_eth) release_time[2] = $realtime;
`endif

  function automatic string domain_name(input integer d);
    return d == 0 ? "bunch" : d == 1 ? "proc" : "eth";
  endfunction

  // An access placed for the first cycle after a release must start within one period of its
  // own port after the last release of the domain.
  task automatic check_placements;
    integer i, d, l, f;
    real start, delta, period, frame_at;
    for (i = 0; i < placement_count; i = i + 1) begin
      d = placement_domain[i];
      if (placement_kind[i] == 0) begin
        start = host.sent_first[request_queued[placement_index[i]] % host.MAX_FRAMES];
        period = 8000.0;
      end else if (placement_kind[i] == 1) begin
        start = bunch_time(message_crossing[placement_index[i]] + 0.5) + ttc_delay;
        period = bunch_period;
      end else begin
        start = -1.0e30;
        for (l = 0; l < ROWS; l = l + 1)
          for (f = 0; f < total_frames; f = f + 1) begin
            frame_at = group_time(l / 5, (FRAME_BITS * f + link_bits[l]) / 12.0)
                       + link_offset[l];
            if (frame_at > release_time[d] && (start < release_time[d] || frame_at < start))
              start = frame_at;
          end
        period = bunch_period / 3.0;
      end
      delta = start - release_time[d];
      $display("PLACEMENT %0d %s %s release at %0.3f ns, access at %0.3f ns, %0.3f ns after",
               i, delta > 0.0 && delta <= period ? "PASS" : "FAIL", domain_name(d),
               release_time[d] / 1000.0, start / 1000.0, delta / 1000.0);
      if (!(delta > 0.0 && delta <= period))
        fail($sformatf("access %0d is not in the first %s cycle after the release", i,
                       domain_name(d)));
    end
  endtask

  task automatic check_busy_windows;
    integer i;
    bit good;
    for (i = 0; i < busy_window_count; i = i + 1) begin
      good = !busy_level_seen(!busy_window_level[i], busy_window_from[i], busy_window_to[i]);
      $display("BUSY WINDOW %0d %s busy_p at %0d from %0.3f to %0.3f us", i,
               good ? "PASS" : "FAIL", busy_window_level[i], busy_window_from[i] / 1.0e6,
               busy_window_to[i] / 1.0e6);
      if (!good)
        fail($sformatf("busy_p left %0d between %0.3f and %0.3f us", busy_window_level[i],
                       busy_window_from[i] / 1.0e6, busy_window_to[i] / 1.0e6));
    end
  endtask

  // RUN
  initial begin : run
    string plan_path, vector_path, alternative_prefix;
    integer k;
    real finish_at;

    if (!$value$plusargs("plan=%s", plan_path)) begin
      fail("no +plan= given");
      $finish;
    end
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      fail("no +vectors= given");
      $finish;
    end
    if (!$value$plusargs("alternatives=%s", alternative_prefix)) alternative_prefix = "";

    load_plan(plan_path);
    if (error_count == 0) load_checks();

    // The 10 ms hold of phy_reset_n after the eth reset is longer than a run, so the host
    // ignores the pin unless the scenario has shortened the hold.
    host.obey_phy_reset = phy_link_delay >= 0.0;
    host.link_up_delay = phy_link_delay;
    if (error_count == 0) load_vectors(vector_path, 0);
    for (k = 1; k <= alternative_count && error_count == 0; k = k + 1)
      load_vectors($sformatf("%s_%0d.vec", alternative_prefix, k), k);
    check_self();
    if (error_count != 0) begin
      $display("TB_RESULT FAIL setup");
      $finish;
    end
    plan_loaded = 1;
    $display("plan: %0d events from slot %0d, %0d frames, %0d alternatives, end at %0.3f us",
             event_count, first_slot, total_frames, alternative_count,
             bunch_time(end_crossing) / 1.0e6);

    #(bunch_time(xcheck_crossing) - $realtime);
    xcheck_on = 1'b1;
    check_control();

    finish_at = bunch_time(end_crossing);
    #(finish_at - $realtime);
    monitor.finish_checks();
    check_busy_windows();
    check_placements();
    for (k = 0; k < 3; k = k + 1)
      if (assert_time[k] >= 0.0)
        $display("PROBE %s reset asserted last at %0.3f ns, released last at %0.3f ns",
                 domain_name(k), assert_time[k] / 1000.0, release_time[k] / 1000.0);
    if (!registers_done) begin
      fail("register accesses were still under way at the end of the run");
      report_open_requests();
    end
    check_drops();
    check_mdio();
    check_spi();
    check_reboots();
    check_phy_resets();
`ifdef LOOPBACK
    dut.finish_checks();
`endif
    $display("four-state: %0d samples of the control outputs from %0.3f us", xcheck_samples,
             bunch_time(xcheck_crossing) / 1.0e6);
    $write("host: %0d frames sent, %0d received, %0d responses, ", host.sent_count,
           host.frame_count, host.response_count);
    $write("%0d datagrams, %0d echo replies, %0d errors", host.datagram_count,
           host.echo_replies, host.error_count);
    if (host.obey_phy_reset)
      $write(", %0d frames to the board and %0d from it lost in the PHY", host.lost_sent,
             host.lost_received);
    $display("");
    $display("TB_RESULT %s events %0d passed %0d failed errors %0d",
             events_failed == 0 && error_count == 0 && host.error_count == 0
             && phy.error_count == 0 && flash.error_count == 0 ? "PASS" : "FAIL",
             events_passed, events_failed,
             error_count + host.error_count + phy.error_count + flash.error_count);
    $finish;
  end

  // SELF CHECKS
  task automatic check_self;
    integer e, r, skew_window_errors;
    real skew;
    if (crc16({440'd0, 72'h313233343536373839}, 72) != 16'h29B1)
      fail("testbench CRC-16 does not give 0x29B1 on 123456789");
    for (e = 0; e < event_count; e = e + 1) begin
      if (frame_bcn[pre_frames + first_slot + e] != event_bcn[e])
        fail($sformatf("event %0d has BCN %03h, the timing line gives %03h", e, event_bcn[e],
                       frame_bcn[pre_frames + first_slot + e]));
      for (r = 0; r < ROWS; r = r + 1)
        if ((row_state[e * ROWS + r] == 0 || row_state[e * ROWS + r] == 2)
            && crc16({224'd0, row_frame[e * ROWS + r][287:16]}, 272)
               != row_frame[e * ROWS + r][15:0])
          fail($sformatf("event %0d row %0d: frame CRC of the vector file differs", e, r));
    end
    skew_window_errors = 0;
    for (r = 0; r < ROWS; r = r + 1) begin
      skew = group_phase[r / 5] + link_delay(r, total_frames) * bunch_period / 12.0
             + link_offset[r];
      if (skew - group_drift[r / 5] < -0.5 || skew + group_drift[r / 5] > 12500.5)
        skew_window_errors = skew_window_errors + 1;
      skew = group_phase[r / 5] + link_bits[r] * bunch_period / 12.0 + link_offset[r];
      if (skew - group_drift[r / 5] < -0.5 || skew + group_drift[r / 5] > 12500.5)
        skew_window_errors = skew_window_errors + 1;
      if (link_offset[r] - group_clock_offset[r / 5] > 300.0
          || group_clock_offset[r / 5] - link_offset[r] > 300.0)
        fail($sformatf("link %0d is more than 300 ps from the centre of its clock", r));
    end
    if (skew_window_errors != 0)
      fail($sformatf("%0d links leave the skew window", skew_window_errors));
  endtask

endmodule
