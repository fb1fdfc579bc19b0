// Output record monitor on the ten lanes and two forwarded clocks.
`timescale 1ps / 1fs

module record_monitor (
  input [9:0] lane,
  input [1:0] clock
);
  import tb_pkg::*;

  localparam integer DEPTH = 16;

  // Icarus gives $realtime in the wrong unit inside a package, so the time is added here.
  task automatic error(input string text);
    fail($sformatf("at %0.3f ns: %s", $realtime / 1000.0, text));
  endtask

  // GROUP STATE
  real last_edge [0:1];
  reg [4:0] sample [0:1];
  reg sample_level [0:1];
  reg sample_valid [0:1];

  reg [19:0] history [0:1];   // last four bits of each lane, lane-major
  reg [19:0] nibble [0:1];
  reg [3:0] levels [0:1];
  integer position [0:1];
  integer idle_run [0:1];
  integer since_idle [0:1];
  reg aligned [0:1];

  reg [19:0] queue_bits [0:1][0:DEPTH-1];
  reg [3:0] queue_levels [0:1][0:DEPTH-1];
  real queue_end [0:1][0:DEPTH-1];
  integer queue_head [0:1];
  integer queue_tail [0:1];

  // RECORD STATE
  reg in_record;
  integer record_ticks;
  reg [40*TICKS-1:0] record;
  reg pattern_reported;
  reg skew_reported;
  bit seen [0:MAX_FRAMES-1];
  integer records_seen;
  integer warmup_records;
  real worst_deviation;
  real latency_min, latency_max;

  integer g0;
  initial begin
    for (g0 = 0; g0 < 2; g0 = g0 + 1) begin
      last_edge[g0] = -1.0e9;
      sample_valid[g0] = 0;
      history[g0] = 0;
      position[g0] = 0;
      idle_run[g0] = 0;
      since_idle[g0] = 0;
      aligned[g0] = 0;
      queue_head[g0] = 0;
      queue_tail[g0] = 0;
    end
    in_record = 0;
    record_ticks = 0;
    pattern_reported = 0;
    skew_reported = 0;
    records_seen = 0;
    warmup_records = 0;
    worst_deviation = 0.0;
    latency_min = 1.0e12;
    latency_max = -1.0e12;
    for (g0 = 0; g0 < MAX_FRAMES; g0 = g0 + 1) seen[g0] = 0;
  end

  // BIT SAMPLING
  // The forwarded clocks are edge aligned, so every bit is taken half a bit after the edge
  // that starts it and is closed by the next edge.
  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : group
      always @(clock[g]) begin : sampler
        real now;
        now = $realtime;
        if (sample_valid[g]) take_bit(g, sample[g], sample_level[g], now);
        sample_valid[g] = 0;
        last_edge[g] = now;
        sample_level[g] = clock[g];
        #(bunch_period / 24.0);
        sample[g] = g ? lane[9:5] : lane[4:0];
        sample_valid[g] = 1;
      end
    end
  endgenerate

  // LANE TRANSITIONS
  genvar l;
  generate
    for (l = 0; l < 10; l = l + 1) begin : transition
      always @(lane[l]) begin : edge_check
        real offset;
        offset = $realtime - last_edge[l / 5];
        if (aligned[l / 5] && offset > latency_tolerance
            && offset < bunch_period / 12.0 - latency_tolerance)
          error($sformatf("lane %0d changed %0.1f ps after an edge of its clock", l, offset));
      end
    end
  endgenerate

  // NIBBLE ALIGNMENT
  // Idle repeats 1100 on every lane, so four such nibbles in a row at one phase give the
  // tick boundary.
  task automatic take_bit(input integer g, input [4:0] value, input level, input real finish);
    integer i;
    reg all_idle;
    for (i = 0; i < 5; i = i + 1) history[g][4 * i +: 4] = {history[g][4 * i +: 3], value[i]};

    if (!aligned[g]) begin
      all_idle = 1;
      for (i = 0; i < 5; i = i + 1) if (history[g][4 * i +: 4] != 4'b1100) all_idle = 0;
      since_idle[g] = since_idle[g] + 1;
      if (all_idle) begin
        idle_run[g] = since_idle[g] == 4 ? idle_run[g] + 1 : 1;
        since_idle[g] = 0;
        if (idle_run[g] >= 4) begin
          aligned[g] = 1;
          position[g] = 0;
        end
      end
      return;
    end

    for (i = 0; i < 5; i = i + 1) nibble[g][4 * i +: 4] = {nibble[g][4 * i +: 3], value[i]};
    levels[g] = {levels[g][2:0], level};
    position[g] = position[g] + 1;
    if (position[g] == 4) begin
      position[g] = 0;
      push_nibble(g, finish);
    end
  endtask

  task automatic push_nibble(input integer g, input real finish);
    integer next;
    next = (queue_tail[g] + 1) % DEPTH;
    if (next == queue_head[g]) begin
      error($sformatf("output group %0d delivers ticks that the other group does not", g));
      queue_head[0] = 0;
      queue_tail[0] = 0;
      queue_head[1] = 0;
      queue_tail[1] = 0;
      return;
    end
    queue_bits[g][queue_tail[g]] = nibble[g];
    queue_levels[g][queue_tail[g]] = levels[g];
    queue_end[g][queue_tail[g]] = finish;
    queue_tail[g] = next;
    if (queue_head[0] != queue_tail[0] && queue_head[1] != queue_tail[1]) combine();
  endtask

  // TICK ASSEMBLY
  task automatic combine;
    reg [39:0] word;
    reg [19:0] low, high;
    real finish, skew;
    integer i;
    low = queue_bits[0][queue_head[0]];
    high = queue_bits[1][queue_head[1]];
    for (i = 0; i < 5; i = i + 1) begin
      word[4 * i +: 4] = low[4 * i +: 4];
      word[4 * (i + 5) +: 4] = high[4 * i +: 4];
    end
    if ((queue_levels[0][queue_head[0]] != 4'b1010 || queue_levels[1][queue_head[1]] != 4'b1010)
        && !pattern_reported) begin
      pattern_reported = 1;
      error($sformatf("forwarded clocks show %b and %b during a tick, 1010 is due",
                      queue_levels[0][queue_head[0]], queue_levels[1][queue_head[1]]));
    end
    skew = queue_end[1][queue_head[1]] - queue_end[0][queue_head[0]];
    if ((skew > latency_tolerance || skew < -latency_tolerance) && !skew_reported) begin
      skew_reported = 1;
      error($sformatf("output groups are %0.1f ps apart", skew));
    end
    finish = queue_end[0][queue_head[0]] > queue_end[1][queue_head[1]] ?
             queue_end[0][queue_head[0]] : queue_end[1][queue_head[1]];
    queue_head[0] = (queue_head[0] + 1) % DEPTH;
    queue_head[1] = (queue_head[1] + 1) % DEPTH;
    take_tick(word, finish);
  endtask

  task automatic take_tick(input [39:0] word, input real finish);
    if (!in_record) begin
      if (word == IDLE_WORD) return;
      if (word[39:32] != 8'hF0) begin
        error($sformatf("tick %010h where idle or a record header is due", word));
        return;
      end
      in_record = 1;
      record_ticks = 0;
    end
    record[40 * (TICKS - 1 - record_ticks) +: 40] = word;
    record_ticks = record_ticks + 1;
    if (record_ticks == TICKS) begin
      in_record = 0;
      judge_record(finish);
    end
  endtask

  // RECORD CHECK
  function automatic bit record_matches(input integer event_index, input integer alternative);
    integer t, base;
    base = alternative == 0 ? event_index * TICKS
                            : ((alternative - 1) * MAX_EVENTS + event_index) * TICKS;
    for (t = 0; t < TICKS; t = t + 1)
      if (record[40 * (TICKS - 1 - t) +: 40] !==
          (alternative == 0 ? expected_tick[base + t] : alternative_tick[base + t])) return 0;
    return 1;
  endfunction

  // The model writes every record with the BUSY bit clear. A record whose BUSY bit is set
  // passes when busy_p was high around cycle 9 of its event, with the CRC taken again.
  function automatic bit busy_record_matches(input integer event_index, input real frame_at);
    reg [40*TICKS-1:0] want;
    integer t;
    for (t = 0; t < TICKS; t = t + 1)
      want[40 * (TICKS - 1 - t) +: 40] = expected_tick[event_index * TICKS + t];
    want[40 * (TICKS - 1) + 4] = 1'b1;
    want[15:0] = crc16({128'd0, want[399:16]}, 384);
    return record === want && busy_level_seen(1'b1, frame_at + 40000.0, frame_at + 120000.0);
  endfunction

  task automatic judge_record(input real finish);
    integer slot, frame, event_index, k, t, matched, differences;
    real latency, deviation, from_first_bit;
    reg [39:0] want, got;
    string note;

    records_seen = records_seen + 1;
    slot = $rtoi(((finish - slot_start(0) - 40.0 * bunch_period) / (24.0 * bunch_period))
                 + 1000.5) - 1000;
    deviation = finish - bunch_time(24.0 * (pre_frames + slot) + 40.0);
    latency = finish - slot_start(slot);
    frame = pre_frames + slot;
    from_first_bit = frame >= 0 && frame < MAX_FRAMES && first_bit_time[frame] >= 0.0 ?
                     finish - first_bit_time[frame] : -1.0;
    if (slot < 0) begin
      error($sformatf("record %010h ends at %0.3f ns, before the first aligned frame ended",
                      record[399:360], finish / 1000.0));
      return;
    end
    if (slot == 0) error("record for the first aligned frame, which only starts the schedule");
    if (slot >= MAX_FRAMES) begin
      error("record after the end of the plan");
      return;
    end
    if (seen[slot]) error($sformatf("second record for frame slot %0d", slot));
    seen[slot] = 1;
    if (deviation > worst_deviation || -deviation > worst_deviation)
      worst_deviation = deviation < 0.0 ? -deviation : deviation;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;

    // lanes idle in a reset
    if (void_mode(slot) == 1) begin
      error($sformatf("record %010h for frame slot %0d, where the lanes must send idle",
                      record[399:360], slot));
      return;
    end

    // rows failing the header check while the bunch counter is wrong
    if (void_mode(slot) == 2 && !record[40 * (TICKS - 1) + 5])
      error($sformatf("record %010h for frame slot %0d lacks the link error flag",
                      record[399:360], slot));

    // unchecked content outside the case or in a reset
    if (slot < first_slot || slot >= first_slot + event_count || void_mode(slot) >= 0) begin
      warmup_records = warmup_records + 1;
      $display("SLOT %0d header %010h latency %0.3f ns", slot, record[399:360], latency / 1000.0);
      if (!record_crc_good(record) && void_mode(slot) != 3)
        error($sformatf("record of frame slot %0d has a bad CRC", slot));
      if (deviation > latency_tolerance || deviation < -latency_tolerance)
        error($sformatf("record of frame slot %0d ends %0.1f ps from T0 + 40 crossings", slot,
                        deviation));
      return;
    end

    event_index = slot - first_slot;
    matched = -1;
    if (record_matches(event_index, 0)) matched = 0;
    else if (busy_record_matches(event_index, slot_start(slot))) matched = 0;
    else if (window[event_index])
      for (k = 1; k <= alternative_count && matched < 0; k = k + 1)
        if (record_matches(event_index, k)) matched = k;

    note = "";
    if (matched > 0) note = $sformatf(" relock alternative %0d", matched);
    if (record[40 * (TICKS - 1) + 4]) note = {note, " busy"};
    if (deviation > latency_tolerance || deviation < -latency_tolerance)
      note = {note, $sformatf(" latency off by %0.1f ps", deviation)};

    if (matched >= 0 && deviation <= latency_tolerance && deviation >= -latency_tolerance) begin
      events_passed = events_passed + 1;
      $display("EVENT %0d PASS bcn %03h latency %0.3f ns first_bit %0.3f ns%s", event_index,
               event_bcn[event_index][11:0], latency / 1000.0, from_first_bit / 1000.0, note);
      return;
    end

    events_failed = events_failed + 1;
    differences = 0;
    for (t = 0; t < TICKS; t = t + 1)
      if (record[40 * (TICKS - 1 - t) +: 40] !== expected_tick[event_index * TICKS + t])
        differences = differences + 1;
    if (matched < 0) note = {note, $sformatf(" %0d of %0d ticks differ", differences, TICKS)};
    $display("EVENT %0d FAIL bcn %03h latency %0.3f ns first_bit %0.3f ns%s", event_index,
             event_bcn[event_index][11:0], latency / 1000.0, from_first_bit / 1000.0, note);
    for (t = 0; t < TICKS; t = t + 1) begin
      want = expected_tick[event_index * TICKS + t];
      got = record[40 * (TICKS - 1 - t) +: 40];
      if (want !== got)
        $display("  tick %0d expected %010h got %010h", t, want, got);
    end
  endtask

  // END OF RUN
  task automatic finish_checks;
    integer slot;
    if (in_record) error("the last record was cut short by the end of the run");
    for (slot = 1; slot < first_slot + event_count; slot = slot + 1)
      if (void_mode(slot) >= 0) begin
        if (slot >= first_slot)
          $display("EVENT %0d VOID bcn %03h %s", slot - first_slot,
                   event_bcn[slot - first_slot][11:0],
                   !seen[slot] ? "no record" :
                   void_mode(slot) == 2 ? "record flagged" :
                   void_mode(slot) == 3 ? "record may be cut" : "record not compared");
        if (void_mode(slot) == 2 && !seen[slot])
          error($sformatf("no record for frame slot %0d, which the bunch reset must not stop",
                          slot));
      end else if (!seen[slot]) begin
        if (slot >= first_slot) begin
          events_failed = events_failed + 1;
          $display("EVENT %0d FAIL bcn %03h record never came", slot - first_slot,
                   event_bcn[slot - first_slot][11:0]);
        end else error($sformatf("no record for warm-up frame slot %0d", slot));
      end
    // The line is split because Verilator prints a concatenated format string as numbers.
    $write("monitor: %0d records, %0d outside the case, ", records_seen, warmup_records);
    $display("latency %0.3f to %0.3f ns, worst %0.3f ps from T0 + 40 crossings",
             latency_min / 1000.0, latency_max / 1000.0, worst_deviation);
  endtask

endmodule
