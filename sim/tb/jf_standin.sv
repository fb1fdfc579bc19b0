// Behavioural stand-in for jf_top that replays the expected records and checks its inputs.
`timescale 1ps / 1fs

module jf_standin (
  input         bunch_clk_p,
  input         ttc_data_p,
  input  [19:0] rx_data_p,
  input  [3:0]  rx_clk_p,
  output reg [9:0] tx_data_p,
  output reg [1:0] tx_clk_p,
  output reg    busy_p,
  output        rgmii_txc,
  output [3:0]  rgmii_txd,
  output        rgmii_tx_ctl,
  input         rgmii_rxc,
  input  [3:0]  rgmii_rxd,
  input         rgmii_rx_ctl,
  output        phy_mdc,
  inout         phy_mdio,
  output        phy_reset_n,
  input  [5:0]  geo_addr,
  input         osc_25m,
  output        flash_cs_n,
  output        flash_mosi,
  input         flash_miso,
  output        reconfig_n
);
  import tb_pkg::*;

  // Icarus gives $realtime in the wrong unit inside a package, so the time is added here.
  task automatic error(input string text);
    fail($sformatf("at %0.3f ns: %s", $realtime / 1000.0, text));
  endtask

  // IDLE PINS
  assign rgmii_txc = 1'b0;
  assign rgmii_txd = 4'd0;
  assign rgmii_tx_ctl = 1'b0;
  assign phy_mdc = 1'b0;
  assign phy_mdio = 1'bz;
  assign phy_reset_n = 1'b1;
  assign flash_cs_n = 1'b1;
  assign flash_mosi = 1'b0;
  assign reconfig_n = 1'b1;

  // INJECTED FAULTS
  localparam integer NONE = -1000000;   // matches no slot of the run
  integer flip_event = NONE, flip_tick = 0, flip_bit = 0;
  integer drop_event = NONE, late_event = NONE, shift_event = NONE, swap_event = NONE;
  integer swap_to = 1;
  integer unknown_busy = 0;
  integer busy_event = NONE, busy_pin = 0;
  real shift_ps = 0.0;

  initial begin
    if ($value$plusargs("flip_event=%d", flip_event)) begin
      void'($value$plusargs("flip_tick=%d", flip_tick));
      void'($value$plusargs("flip_bit=%d", flip_bit));
    end
    void'($value$plusargs("drop_event=%d", drop_event));
    void'($value$plusargs("late_event=%d", late_event));
    if ($value$plusargs("shift_event=%d", shift_event))
      void'($value$plusargs("shift_ps=%f", shift_ps));
    if ($value$plusargs("swap_event=%d", swap_event))
      void'($value$plusargs("swap_to=%d", swap_to));
    void'($value$plusargs("unknown_busy=%d", unknown_busy));
    if ($value$plusargs("busy_event=%d", busy_event))
      void'($value$plusargs("busy_pin=%d", busy_pin));
  end

  // TIMING LINE DECODE
  integer crossing = -1;
  integer bunch_count = 0;
  integer aligned_crossing = -1;
  reg receiving = 0;
  integer message_bits_seen = 0;
  reg [11:0] message_shift = 0;
  integer decoded_messages = 0;
  integer decoded_accepts = 0;
  real previous_edge = -1.0;
  real period = 0.0;

  always @(posedge bunch_clk_p) begin : decode
    real now;
    reg accept_sample, broadcast_sample, bcr, parity_ok;
    integer index, slot;
    now = $realtime;
    bcr = 0;
    crossing = crossing + 1;
    if (previous_edge >= 0.0) period = now - previous_edge;
    previous_edge = now;
    if (crossing > 0) begin
      if (aligned_crossing >= 0 && crossing >= aligned_crossing
          && (crossing - aligned_crossing) % 24 == 0) begin
        slot = (crossing - aligned_crossing) / 24;
        if (frame_bcn[pre_frames + slot] != bunch_count)
          error($sformatf("stand-in: slot %0d starts at bunch count %0d, the scenario expects %0d",
                          slot, bunch_count, frame_bcn[pre_frames + slot]));
      end
      #(period / 4.0);
      accept_sample = ttc_data_p;
      #(period / 2.0);
      broadcast_sample = ttc_data_p;
      index = crossing;
      if (accept_sample !== accept_bit[index])
        error($sformatf("stand-in: accept bit of crossing %0d reads %b", index, accept_sample));
      if (accept_sample === 1'b1) decoded_accepts = decoded_accepts + 1;

      if (!receiving) begin
        if (broadcast_sample === 1'b0) begin
          receiving = 1;
          message_bits_seen = 1;
          message_shift = 0;
        end
      end else begin
        message_shift = {message_shift[10:0], broadcast_sample};
        message_bits_seen = message_bits_seen + 1;
        if (message_bits_seen == 12) begin
          receiving = 0;
          parity_ok = ^message_shift[10:0];
          check_message(index - 11, message_shift[10:9], message_shift[8:1], parity_ok);
          bcr = parity_ok && message_shift[10:9] == 2'b00;
        end
      end
      if (bcr && aligned_crossing < 0) begin
        aligned_crossing = index + 1;
        if (aligned_crossing != 24 * pre_frames)
          error($sformatf("stand-in: frames align at crossing %0d, the scenario expects %0d",
                          aligned_crossing, 24 * pre_frames));
      end
    end
    bunch_count = bcr ? 0 : (bunch_count + 1) % 3564;
  end

  task automatic check_message(input integer start, input [1:0] command, input [7:0] data,
                               input parity_ok);
    integer i, found;
    found = -1;
    for (i = 0; i < message_count; i = i + 1) if (message_crossing[i] == start) found = i;
    decoded_messages = decoded_messages + 1;
    if (found < 0)
      error($sformatf("stand-in: message at crossing %0d was never sent", start));
    else if (message_command[found] != command || message_data[found] != data
             || message_parity_good[found] != parity_ok)
      error($sformatf("stand-in: message at crossing %0d reads %b %02h parity %b", start,
                      command, data, parity_ok));
  endtask

  // RECORD REPLAY
  // Slot j's record is sent in cycles 38 to 47 of slot j + 1, which are its cycles 110 to 119.
  // The first aligned frame gives no record.
  function automatic [39:0] replay_tick(input integer slot, input integer tick);
    reg [40*TICKS-1:0] record;
    integer event_index, t, base;
    event_index = slot - first_slot;
    if (event_index >= 0 && event_index < event_count) begin
      base = event_index == swap_event ?
             ((swap_to - 1) * MAX_EVENTS + event_index) * TICKS : event_index * TICKS;
      for (t = 0; t < TICKS; t = t + 1)
        record[40 * (TICKS - 1 - t) +: 40] = event_index == swap_event ?
                                              alternative_tick[base + t] : expected_tick[base + t];
      if (event_index == flip_event) record[40 * (TICKS - 1 - flip_tick) + flip_bit] =
                                     ~record[40 * (TICKS - 1 - flip_tick) + flip_bit];
      if (event_index == busy_event) begin
        record[40 * (TICKS - 1) + 4] = 1'b1;
        record[15:0] = crc16({128'd0, record[399:16]}, 384);
      end
    end else begin
      record = 0;
      record[399:360] = {8'hF0, frame_bcn[pre_frames + slot][11:0], 18'd0, slot[1:0]};
      record[15:0] = crc16({128'd0, record[399:16]}, 384);
    end
    return record[40 * (TICKS - 1 - tick) +: 40];
  endfunction

  function automatic [39:0] tick_word(input integer cycle_count);
    integer slot, cycle, first;
    slot = cycle_count / 72 - 1;
    cycle = cycle_count % 72;
    first = slot - first_slot == late_event ? 39 : 38;
    if (slot < 1 || slot - first_slot == drop_event || cycle < first || cycle > first + TICKS - 1)
      return IDLE_WORD;
    return replay_tick(slot, cycle - first);
  endfunction

  function automatic bit shifted(input integer cycle_count);
    integer slot, cycle;
    slot = cycle_count / 72 - 1;
    cycle = cycle_count % 72;
    return slot >= 0 && slot - first_slot == shift_event && cycle >= 36 && cycle <= 48;
  endfunction

  // TRANSMIT BITS
  // Twelve bits per crossing at equal spacing, started on the rising edge of the bunch
  // clock with the period of the crossing before.
  initial begin
    tx_data_p = {10{1'b1}};
    tx_clk_p = 2'b00;
    busy_p = 1'b0;
  end

  integer transmit_crossing = -1;
  real transmit_edge = -1.0;
  real transmit_period = 0.0;

  always @(posedge bunch_clk_p) begin : transmit
    real now, offset;
    integer k, l, cycle_count, tick_bit;
    reg [39:0] word;
    now = $realtime;
    transmit_crossing = transmit_crossing + 1;
    if (transmit_edge >= 0.0) transmit_period = now - transmit_edge;
    transmit_edge = now;
    if (transmit_period > 0.0) begin
      for (k = 0; k < 12; k = k + 1) begin
        cycle_count = aligned_crossing >= 0 && transmit_crossing >= aligned_crossing ?
                      3 * (transmit_crossing - aligned_crossing) + k / 4 : -1;
        word = cycle_count >= 0 ? tick_word(cycle_count) : IDLE_WORD;
        offset = cycle_count >= 0 && shifted(cycle_count) ? shift_ps : 0.0;
        if (now + k * transmit_period / 12.0 + offset > $realtime)
          #(now + k * transmit_period / 12.0 + offset - $realtime);
        tick_bit = 3 - k % 4;
        for (l = 0; l < 10; l = l + 1) tx_data_p[l] = word[4 * l + tick_bit];
        tx_clk_p = k % 2 == 0 ? 2'b11 : 2'b00;
      end
    end
  end

  // UNKNOWN BUSY
  initial begin
    if (unknown_busy != 0) begin
      wait (plan_loaded);
      #(bunch_time(xcheck_crossing + 48) - $realtime);
      busy_p = 1'bx;
      #(100000.0);
      busy_p = 1'b0;
    end
  end

  // BUSY AROUND ONE EVENT
  initial begin
    if (busy_event != NONE && busy_pin != 0) begin
      wait (plan_loaded);
      #(slot_start(first_slot + busy_event) + 50000.0 - $realtime);
      busy_p = 1'b1;
      #(60000.0);
      busy_p = 1'b0;
    end
  end

  // LINK CHECK
  // Every group is sampled on both edges of its forwarded clock, which sit in the middle of
  // the data bits, and every frame that passes its CRC is compared with the plan.
  reg [287:0] link_shift [0:ROWS-1];
  real edge_ring [0:3][0:511];
  integer edge_total [0:3];
  real last_link_edge [0:3];
  bit found [0:ROWS-1][0:MAX_FRAMES-1];
  integer frames_found = 0;
  real skew_min = 1.0e9, skew_max = -1.0e9;

  integer r0, f0;
  initial begin
    for (r0 = 0; r0 < ROWS; r0 = r0 + 1) begin
      link_shift[r0] = 0;
      for (f0 = 0; f0 < MAX_FRAMES; f0 = f0 + 1) found[r0][f0] = 0;
    end
    for (r0 = 0; r0 < 4; r0 = r0 + 1) begin
      edge_total[r0] = 0;
      last_link_edge[r0] = -1.0e9;
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : receive
      always @(rx_clk_p[g]) begin : sample_group
        integer i;
        edge_ring[g][edge_total[g] % 512] = $realtime;
        last_link_edge[g] = $realtime;
        for (i = 0; i < 5; i = i + 1) begin
          link_shift[5 * g + i] = {link_shift[5 * g + i][286:0], rx_data_p[5 * g + i]};
          look_for_frame(5 * g + i, edge_total[g]);
        end
        edge_total[g] = edge_total[g] + 1;
      end
    end
  endgenerate

  task automatic look_for_frame(input integer link, input integer edge_index);
    reg [287:0] bits, expected;
    integer frame, mode, cut_word, group;
    real start, skew;
    bits = link_shift[link];
    if (bits[287:282] != 6'h2C || bits[281:277] != link[4:0] || edge_index < 287) return;
    if (crc16({224'd0, bits[287:16]}, 272) != bits[15:0]) return;
    group = link / 5;
    start = edge_ring[group][(edge_index - 287) % 512] - bunch_period / 24.0;
    frame = $rtoi((start - start_time + 12.0 * bunch_period) / (24.0 * bunch_period));
    skew = start - frame_start(frame);
    if (skew < skew_min) skew_min = skew;
    if (skew > skew_max) skew_max = skew;
    if (skew < -310.0 || skew > 12810.0)
      error($sformatf("stand-in: link %0d frame %0d starts %0.1f ps after T0", link, frame, skew));
    frame_for(link, frame, expected, mode, cut_word);
    if (mode != SEND || bits !== expected)
      error($sformatf("stand-in: link %0d frame %0d arrives as %072h", link, frame, bits));
    if (frame >= 0 && frame < MAX_FRAMES) found[link][frame] = 1;
    frames_found = frames_found + 1;
  endtask

  // the data of every link changes half a bit, within 300 ps, after an edge of its clock
  genvar r;
  generate
    for (r = 0; r < ROWS; r = r + 1) begin : centre
      always @(rx_data_p[r]) begin : centre_check
        real offset;
        offset = $realtime - last_link_edge[r / 5];
        if (plan_loaded && edge_total[r / 5] > 1 && offset < 2.0 * bunch_period / 12.0
            && (offset < bunch_period / 24.0 - 310.0 || offset > bunch_period / 24.0 + 310.0))
          error($sformatf("stand-in: link %0d changes %0.1f ps after a clock edge", r, offset));
      end
    end
  endgenerate

  task automatic finish_checks;
    integer link, frame, mode, cut_word, missing, expected_frames;
    reg [287:0] bits;
    missing = 0;
    expected_frames = 0;
    for (link = 0; link < ROWS; link = link + 1)
      for (frame = 0; 24 * (frame + 1) + 1 < end_crossing; frame = frame + 1) begin
        frame_for(link, frame, bits, mode, cut_word);
        if (mode == SEND && crc16({224'd0, bits[287:16]}, 272) == bits[15:0]
            && group_running(link / 5, frame * FRAME_BITS)
            && group_running(link / 5, frame * FRAME_BITS + FRAME_BITS - 1)
            && group_stop_at(link / 5, frame) < 0) begin
          expected_frames = expected_frames + 1;
          if (!found[link][frame]) begin
            missing = missing + 1;
            if (missing <= 5) error($sformatf("stand-in: link %0d frame %0d never arrived", link,
                                              frame));
          end
        end
      end
    if (decoded_messages != message_count)
      error($sformatf("stand-in: %0d messages decoded, %0d sent", decoded_messages,
                      message_count));
    if (decoded_accepts != accept_count)
      error($sformatf("stand-in: %0d accepts decoded, %0d sent", decoded_accepts, accept_count));
    $write("stand-in: %0d of %0d frames found, %0d missing, ", frames_found, expected_frames,
           missing);
    $display("skew %0.1f to %0.1f ps, %0d messages, %0d accepts", skew_min, skew_max,
             decoded_messages, decoded_accepts);
  endtask

endmodule
