`timescale 1ns / 1ps

module tb_dp16kd_narrow;
  `include "tb_common.vh"

  reg clk = 1'b0;

  always #4.0 clk = !clk;

  // INITIAL CONTENTS
  // Row r holds a pseudo-random value with the ninth bit of both lanes and the
  // two pad bits of its slot set. No narrow word may show any of them.
  function [17:0] row_value;
    input integer row;
    reg [31:0] product;
    begin
      product = row * 32'h0A3B1 + 32'h15;
      row_value = product[17:0] | 18'h20100;
    end
  endfunction

  function [319:0] init_slots;
    input integer first_row;
    integer slot;
    begin
      for (slot = 0; slot < 16; slot = slot + 1)
        init_slots[20 * slot +: 20] = {2'b11, row_value(first_row + slot)};
    end
  endfunction

  localparam [319:0] INIT_00 = init_slots(0);
  localparam [319:0] INIT_3F = init_slots(1008);

  // Bit j of word w lies at bit position p = w * width + j of a width-1 port,
  // that is bit p[2:0] of lane p[4:3] in group p[13:5].
  function [3:0] initial_word;
    input integer width;
    input integer word;
    integer    bit_index, position, row, column;
    reg [17:0] row_bits;
    begin
      initial_word = 4'd0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        position = word * width + bit_index;
        row = (position >> 5) * 2 + ((position >> 4) & 1);
        column = ((position >> 3) & 1) * 9 + (position & 7);
        if (row < 16 || row >= 1008) begin
          row_bits = row_value(row);
          initial_word[bit_index] = row_bits[column];
        end
      end
    end
  endfunction

  // BLOCKS UNDER TEST
  // Every width has a NOREG and an OUTREG block with the same contents, and
  // only the pair of the width under test sees CE and RST.
  reg  [1:0]  active = 2'd0;    // 0, 1, 2 for widths 1, 2, 4
  reg  [13:0] ada = 14'd0, adb = 14'd0;
  reg  [17:0] dia = 18'd0, dib = 18'd0;
  reg         cea = 1'b0, wea = 1'b0, rsta = 1'b0, ceb = 1'b0, web = 1'b0, rstb = 1'b0;
  wire [17:0] noreg_doa [0:2], noreg_dob [0:2], outreg_doa [0:2], outreg_dob [0:2];

  genvar index;
  generate
    for (index = 0; index < 3; index = index + 1) begin : blocks
      localparam [1:0] CODE = index;
      wire selected = (active == CODE);

      dp16kd_narrow_pins #(.DATA_WIDTH_A(1 << index), .DATA_WIDTH_B(1 << index), .REGMODE("NOREG"),
                           .INITVAL_00(INIT_00), .INITVAL_3F(INIT_3F)) noreg (
        .clka(clk), .cea(cea & selected), .wea(wea), .rsta(rsta & selected), .ada(ada), .dia(dia), .doa(noreg_doa[index]),
        .clkb(clk), .ceb(ceb & selected), .web(web), .rstb(rstb & selected), .adb(adb), .dib(dib), .dob(noreg_dob[index]));

      dp16kd_narrow_pins #(.DATA_WIDTH_A(1 << index), .DATA_WIDTH_B(1 << index), .REGMODE("OUTREG"),
                           .INITVAL_00(INIT_00), .INITVAL_3F(INIT_3F)) outreg (
        .clka(clk), .cea(cea & selected), .wea(wea), .rsta(rsta & selected), .ada(ada), .dia(dia), .doa(outreg_doa[index]),
        .clkb(clk), .ceb(ceb & selected), .web(web), .rstb(rstb & selected), .adb(adb), .dib(dib), .dob(outreg_dob[index]));
    end
  endgenerate

  wire [17:0] noreg_a  = active == 2'd0 ? noreg_doa[0]  : active == 2'd1 ? noreg_doa[1]  : noreg_doa[2];
  wire [17:0] noreg_b  = active == 2'd0 ? noreg_dob[0]  : active == 2'd1 ? noreg_dob[1]  : noreg_dob[2];
  wire [17:0] outreg_a = active == 2'd0 ? outreg_doa[0] : active == 2'd1 ? outreg_doa[1] : outreg_doa[2];
  wire [17:0] outreg_b = active == 2'd0 ? outreg_dob[0] : active == 2'd1 ? outreg_dob[1] : outreg_dob[2];

  // WIDTH UNDER TEST
  integer     width, shift, depth, lane_words;
  reg  [17:0] word_mask;
  reg  [3:0]  golden [0:16383];
  reg  [31:0] seed;
  reg  [511:0] label;

  function [31:0] next_seed;
    input [31:0] value;
    reg   [31:0] mixed;
    begin
      mixed = value ^ (value << 13);
      mixed = mixed ^ (mixed >> 17);
      next_seed = mixed ^ (mixed << 5);
    end
  endfunction

  // The address bits below the word address and the DI bits above the width
  // carry junk, which the block must ignore.
  function [13:0] address_of;
    input [13:0] word;
    begin
      address_of = (word << shift) | (~word & ((14'd1 << shift) - 14'd1));
    end
  endfunction

  function [17:0] data_of;
    input [3:0] value;
    begin
      data_of = (seed[31:14] & ~word_mask) | {14'd0, value};
    end
  endfunction

  // Outputs of a collided read: X in Icarus, the lane pattern in Verilator.
  function collided;
    input [17:0] value;
`ifdef VERILATOR
    collided = ((value & word_mask) === (18'h2AAAA & word_mask));
`else
    collided = ((value & word_mask) === ({18{1'bx}} & word_mask));
`endif
  endfunction

  // A missed collision shows only when neither the old nor the new word reads
  // like a collided one.
  function detectable;
    input [3:0] old_word;
    input [3:0] new_word;
`ifdef VERILATOR
    detectable = (old_word & word_mask[3:0]) != (4'hA & word_mask[3:0]) && (new_word & word_mask[3:0]) != (4'hA & word_mask[3:0]);
`else
    detectable = 1'b1;
`endif
  endfunction

  function [3:0] word_of;
    input [17:0] value;
    word_of = value[3:0] & word_mask[3:0];
  endfunction

  // EXPECTED READ PIPELINE
  // Index 0 is port A, 1 port B. latch is what NOREG shows after the last
  // edge, held what OUTREG shows.
  reg [3:0]  latch [0:1], held [0:1];
  reg [13:0] latch_word [0:1], held_word [0:1];
  reg        latch_known [0:1], held_known [0:1];
  integer    wrong [0:4];     // NOREG A, OUTREG A, NOREG B, OUTREG B, upper bits
  integer    port, category;

  task compare;
    input [17:0]  seen;
    input [3:0]   expected;
    input [13:0]  word;
    input integer kind;
    begin
      if ((seen & word_mask) !== {14'd0, expected}) begin
        if (wrong[kind] < 3)
          $display("  width %0d, read %0d of word %0d gave %h, expected %h", width, kind, word, seen, expected);
        wrong[kind] = wrong[kind] + 1;
      end
      if ((seen & ~word_mask) !== 18'd0) begin
        if (wrong[4] < 3)
          $display("  width %0d, read %0d of word %0d gave %h, bits above the width set", width, kind, word, seen);
        wrong[4] = wrong[4] + 1;
      end
    end
  endtask

  task begin_pass;
    begin
      for (category = 0; category < 5; category = category + 1)
        wrong[category] = 0;
      for (port = 0; port < 2; port = port + 1) begin
        latch_known[port] = 1'b0;
        held_known[port] = 1'b0;
      end
    end
  endtask

  // Checks the reads of the edges before, then drives one edge.
  task step;
    input        a_enable;
    input        a_write;
    input [13:0] a_word;
    input [3:0]  a_data;
    input        b_enable;
    input [13:0] b_word;
    begin
      @(negedge clk);
      if (latch_known[0]) compare(noreg_a, latch[0], latch_word[0], 0);
      if (held_known[0]) compare(outreg_a, held[0], held_word[0], 1);
      if (latch_known[1]) compare(noreg_b, latch[1], latch_word[1], 2);
      if (held_known[1]) compare(outreg_b, held[1], held_word[1], 3);

      for (port = 0; port < 2; port = port + 1) begin
        held[port] = latch[port];
        held_word[port] = latch_word[port];
        held_known[port] = latch_known[port];
      end
      if (a_enable) begin
        latch[0] = golden[a_word];
        latch_word[0] = a_word;
        latch_known[0] = 1'b1;
      end
      if (b_enable) begin
        latch[1] = golden[b_word];
        latch_word[1] = b_word;
        latch_known[1] = 1'b1;
      end
      if (a_enable && a_write)
        golden[a_word] = a_data;

      seed = next_seed(seed);
      cea = a_enable;
      wea = a_write;
      ada = address_of(a_word);
      dia = data_of(a_data);
      ceb = b_enable;
      web = 1'b0;
      adb = address_of(b_word);
    end
  endtask

  // Labels must stay within the 64 characters that check prints.
  task end_pass;
    input [511:0] name;
    begin
      step(1'b0, 1'b0, 14'd0, 4'd0, 1'b0, 14'd0);
      step(1'b0, 1'b0, 14'd0, 4'd0, 1'b0, 14'd0);
      $sformat(label, "width %0d: %0s, DOA NOREG", width, name);
      check(wrong[0] == 0, label);
      $sformat(label, "width %0d: %0s, DOA OUTREG", width, name);
      check(wrong[1] == 0, label);
      $sformat(label, "width %0d: %0s, DOB NOREG", width, name);
      check(wrong[2] == 0, label);
      $sformat(label, "width %0d: %0s, DOB OUTREG", width, name);
      check(wrong[3] == 0, label);
      $sformat(label, "width %0d: %0s, DO above width", width, name);
      check(wrong[4] == 0, label);
    end
  endtask

  // SINGLE ACCESSES
  // Inputs change on the falling edge and outputs are read just before it.
  task drive;
    input        a_enable;
    input        a_write;
    input [13:0] a_word;
    input [3:0]  a_data;
    input        b_enable;
    input        b_write;
    input [13:0] b_word;
    input [3:0]  b_data;
    begin
      @(negedge clk);
      seed = next_seed(seed);
      cea = a_enable;
      wea = a_write;
      ada = address_of(a_word);
      dia = data_of(a_data);
      ceb = b_enable;
      web = b_write;
      adb = address_of(b_word);
      dib = data_of(b_data);
    end
  endtask

  task idle;
    begin
      @(negedge clk);
      cea = 1'b0;
      wea = 1'b0;
      ceb = 1'b0;
      web = 1'b0;
    end
  endtask

  task write_a;
    input [13:0] word;
    input [3:0]  value;
    begin
      drive(1'b1, 1'b1, word, value, 1'b0, 1'b0, 14'd0, 4'd0);
      idle;
      golden[word] = value;
    end
  endtask

  // Both ports read the word, so NOREG shows it when this returns.
  task fetch;
    input [13:0] word;
    begin
      drive(1'b1, 1'b0, word, 4'd0, 1'b1, 1'b0, word, 4'd0);
      idle;
    end
  endtask

  integer    index_width, trial, word, mate, offset, lane_word, errors_seen;
  reg [3:0]  old_value, new_value, other_value;

  initial begin
    seed = 32'h2545F491;

    for (index_width = 0; index_width < 3; index_width = index_width + 1) begin
      active = index_width[1:0];
      shift = index_width;
      width = 1 << index_width;
      depth = 16384 >> index_width;
      lane_words = 8 >> index_width;
      word_mask = (18'd1 << width) - 18'd1;

      // INITVAL PLACEMENT
      for (word = 0; word < depth; word = word + 1)
        golden[word] = initial_word(width, word);
      begin_pass;
      for (word = 0; word < depth; word = word + 1) begin
        mate = depth - 1 - word;
        step(1'b1, 1'b0, word[13:0], 4'd0, 1'b1, mate[13:0]);
      end
      end_pass("INITVAL placement");

      // PATTERN WRITE
      // Port B reads another word of the lane that port A writes on the same
      // edge, which must not collide. DOA shows the old word.
      begin_pass;
      for (word = 0; word < depth; word = word + 1) begin
        offset = lane_words > 2 ? 1 + word % (lane_words - 1) : 1;
        mate = word ^ offset;
        step(1'b1, 1'b1, word[13:0], seed[3:0] & word_mask[3:0], 1'b1, mate[13:0]);
      end
      end_pass("A writes beside same-lane B reads");

      // READ BACK
      begin_pass;
      for (word = 0; word < depth; word = word + 1) begin
        mate = depth - 1 - word;
        step(1'b1, 1'b0, mate[13:0], 4'd0, 1'b1, word[13:0]);
      end
      end_pass("pattern read back");

      // PORT B READS THE WORD PORT A WRITES
      // Old and new words differ from the pattern bits, so a missed collision
      // shows in Verilator too. At width 1 that leaves only 1 over 1, so the
      // last word takes 0 then 1 to show that the write lands, and Verilator
      // cannot judge that collision.
      old_value = width == 4 ? 4'h5 : 4'h1;
      new_value = width == 1 ? 4'h1 : 4'h3;
      for (trial = 0; trial < 3; trial = trial + 1) begin
        word = (trial == 0 ? 5 * 32 : trial == 1 ? 37 * 32 + 2 * 8 + 4 : 200 * 32 + 3 * 8 + 7) >> shift;
        other_value = width == 1 && trial == 2 ? 4'h0 : old_value;
        write_a(word[13:0], other_value);
        drive(1'b1, 1'b1, word[13:0], new_value, 1'b1, 1'b0, word[13:0], 4'd0);
        idle;
        if (detectable(other_value, new_value)) begin
          $sformat(label, "width %0d: B reads the word A writes on one edge, word %0d", width, word);
          check(collided(noreg_b), label);
        end
        @(negedge clk);
        if (detectable(other_value, new_value)) begin
          $sformat(label, "width %0d: collided word passes OUTREG, word %0d", width, word);
          check(collided(outreg_b), label);
        end
        if (width != 1 || trial == 2) begin
          fetch(word[13:0]);
          $sformat(label, "width %0d: write of a read collision lands, word %0d", width, word);
          check(word_of(noreg_b) === new_value, label);
        end
        golden[word] = new_value;
      end

      // PORT A READS THE WORD PORT B WRITES
      // At width 1 the port B write is seen to land in the lane test below.
      word = (300 * 32 + 8 + 5) >> shift;
      write_a(word[13:0], old_value);
      drive(1'b1, 1'b0, word[13:0], 4'd0, 1'b1, 1'b1, word[13:0], new_value);
      idle;
      $sformat(label, "width %0d: A reads the word B writes on one edge", width);
      check(collided(noreg_a), label);
      @(negedge clk);
      $sformat(label, "width %0d: collided word passes OUTREG on port A", width);
      check(collided(outreg_a), label);
      if (width != 1) begin
        fetch(word[13:0]);
        $sformat(label, "width %0d: B write of a read collision lands", width);
        check(word_of(noreg_a) === new_value, label);
      end
      golden[word] = new_value;

      // TWO WRITES OF ONE WORD
      // The word sits at bit 0 of lane 0, where every reading of the lane
      // pattern gives the same bits.
      word = (400 * 32) >> shift;
      drive(1'b1, 1'b1, word[13:0], old_value, 1'b1, 1'b1, word[13:0], new_value);
      idle;
      fetch(word[13:0]);
      $sformat(label, "width %0d: two writes of one word on one edge collide", width);
      check(collided(noreg_b), label);
      errors_seen = 0;
      for (lane_word = 1; lane_word <= lane_words; lane_word = lane_word + 1) begin
        mate = word + lane_word;
        fetch(mate[13:0]);
        if (word_of(noreg_b) !== golden[mate]) errors_seen = errors_seen + 1;
      end
      $sformat(label, "width %0d: two writes of one word keep the other words", width);
      check(errors_seen == 0, label);
      write_a(word[13:0], new_value);

      // TWO WRITES IN ONE LANE
      word = (410 * 32 + 2 * 8) >> shift;
      mate = word ^ 1;
      other_value = ~golden[mate] & word_mask[3:0];
      drive(1'b1, 1'b1, word[13:0], ~golden[word] & word_mask[3:0], 1'b1, 1'b1, mate[13:0], other_value);
      idle;
      golden[word] = ~golden[word] & word_mask[3:0];
      golden[mate] = other_value;
      errors_seen = 0;
      for (lane_word = 0; lane_word < lane_words; lane_word = lane_word + 1) begin
        offset = (word & ~(lane_words - 1)) + lane_word;
        fetch(offset[13:0]);
        if (word_of(noreg_a) !== golden[offset] || word_of(noreg_b) !== golden[offset])
          errors_seen = errors_seen + 1;
      end
      $sformat(label, "width %0d: writes of two words of one lane on one edge land", width);
      check(errors_seen == 0, label);

      // RST
      word = (5 * 32) >> shift;
      fetch(word[13:0]);
      @(negedge clk);
      $sformat(label, "width %0d: word on DOA and DOB, NOREG and OUTREG, before RST", width);
      check(noreg_a === {14'd0, new_value} && noreg_b === {14'd0, new_value} &&
            outreg_a === {14'd0, new_value} && outreg_b === {14'd0, new_value}, label);
      rsta = 1'b1;
      rstb = 1'b1;
      @(negedge clk);
      rsta = 1'b0;
      rstb = 1'b0;
      $sformat(label, "width %0d: RST with CE low clears NOREG and OUTREG", width);
      check(noreg_a === 18'd0 && noreg_b === 18'd0 && outreg_a === 18'd0 && outreg_b === 18'd0, label);
      fetch(word[13:0]);
      $sformat(label, "width %0d: RST leaves the contents", width);
      check(noreg_b === {14'd0, new_value}, label);
    end

    finish_test("tb_dp16kd_narrow");
  end

  initial begin
    #2000000;
    check(1'b0, "time limit");
    finish_test("tb_dp16kd_narrow");
  end
endmodule

// Run as its own top (tb_dp16kd_narrow_mixed), this must stop at time zero with
// the model's message and print no RESULT line.
module tb_dp16kd_narrow_mixed;
  `include "tb_common.vh"

  reg clk = 1'b0;

  always #4.0 clk = !clk;

  dp16kd_narrow_pins #(.DATA_WIDTH_A(1), .DATA_WIDTH_B(9)) mixed (
    .clka(clk), .cea(1'b0), .wea(1'b0), .rsta(1'b0), .ada(14'd0), .dia(18'd0), .doa(),
    .clkb(clk), .ceb(1'b0), .web(1'b0), .rstb(1'b0), .adb(14'd0), .dib(18'd0), .dob());

  initial begin
    #20;
    check(1'b0, "width 1 beside width 9 must be refused at time zero");
    finish_test("tb_dp16kd_narrow_mixed");
  end
endmodule

// Vector wrapper around one DP16KD in READBEFOREWRITE on both ports.
module dp16kd_narrow_pins #(
  parameter DATA_WIDTH_A = 1,
  parameter DATA_WIDTH_B = 1,
  parameter REGMODE = "NOREG",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input         clka, cea, wea, rsta,
  input  [13:0] ada,
  input  [17:0] dia,
  output [17:0] doa,
  input         clkb, ceb, web, rstb,
  input  [13:0] adb,
  input  [17:0] dib,
  output [17:0] dob
);
  DP16KD #(
    .DATA_WIDTH_A(DATA_WIDTH_A), .DATA_WIDTH_B(DATA_WIDTH_B), .REGMODE_A(REGMODE), .REGMODE_B(REGMODE),
    .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .RESETMODE("SYNC"), .INITVAL_00(INITVAL_00), .INITVAL_3F(INITVAL_3F)
  ) memory (
    .DIA0(dia[0]), .DIA1(dia[1]), .DIA2(dia[2]), .DIA3(dia[3]), .DIA4(dia[4]), .DIA5(dia[5]), .DIA6(dia[6]),
    .DIA7(dia[7]), .DIA8(dia[8]), .DIA9(dia[9]), .DIA10(dia[10]), .DIA11(dia[11]), .DIA12(dia[12]),
    .DIA13(dia[13]), .DIA14(dia[14]), .DIA15(dia[15]), .DIA16(dia[16]), .DIA17(dia[17]),
    .ADA0(ada[0]), .ADA1(ada[1]), .ADA2(ada[2]), .ADA3(ada[3]), .ADA4(ada[4]), .ADA5(ada[5]), .ADA6(ada[6]),
    .ADA7(ada[7]), .ADA8(ada[8]), .ADA9(ada[9]), .ADA10(ada[10]), .ADA11(ada[11]), .ADA12(ada[12]),
    .ADA13(ada[13]),
    .CEA(cea), .OCEA(1'b1), .CLKA(clka), .WEA(wea), .RSTA(rsta), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA0(doa[0]), .DOA1(doa[1]), .DOA2(doa[2]), .DOA3(doa[3]), .DOA4(doa[4]), .DOA5(doa[5]), .DOA6(doa[6]),
    .DOA7(doa[7]), .DOA8(doa[8]), .DOA9(doa[9]), .DOA10(doa[10]), .DOA11(doa[11]), .DOA12(doa[12]),
    .DOA13(doa[13]), .DOA14(doa[14]), .DOA15(doa[15]), .DOA16(doa[16]), .DOA17(doa[17]),
    .DIB0(dib[0]), .DIB1(dib[1]), .DIB2(dib[2]), .DIB3(dib[3]), .DIB4(dib[4]), .DIB5(dib[5]), .DIB6(dib[6]),
    .DIB7(dib[7]), .DIB8(dib[8]), .DIB9(dib[9]), .DIB10(dib[10]), .DIB11(dib[11]), .DIB12(dib[12]),
    .DIB13(dib[13]), .DIB14(dib[14]), .DIB15(dib[15]), .DIB16(dib[16]), .DIB17(dib[17]),
    .ADB0(adb[0]), .ADB1(adb[1]), .ADB2(adb[2]), .ADB3(adb[3]), .ADB4(adb[4]), .ADB5(adb[5]), .ADB6(adb[6]),
    .ADB7(adb[7]), .ADB8(adb[8]), .ADB9(adb[9]), .ADB10(adb[10]), .ADB11(adb[11]), .ADB12(adb[12]),
    .ADB13(adb[13]),
    .CEB(ceb), .OCEB(1'b1), .CLKB(clkb), .WEB(web), .RSTB(rstb), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB0(dob[0]), .DOB1(dob[1]), .DOB2(dob[2]), .DOB3(dob[3]), .DOB4(dob[4]), .DOB5(dob[5]), .DOB6(dob[6]),
    .DOB7(dob[7]), .DOB8(dob[8]), .DOB9(dob[9]), .DOB10(dob[10]), .DOB11(dob[11]), .DOB12(dob[12]),
    .DOB13(dob[13]), .DOB14(dob[14]), .DOB15(dob[15]), .DOB16(dob[16]), .DOB17(dob[17]));
endmodule
