// Behavioural model of the ECP5 16 kbit dual-port block RAM (DP16KD).
`timescale 1ns / 1ps

module DP16KD (
  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter [127:0] REGMODE_A = "NOREG";
  parameter [127:0] REGMODE_B = "NOREG";
  parameter [127:0] RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter [127:0] CSDECODE_A = "0b000";
  parameter [127:0] CSDECODE_B = "0b000";
  parameter [127:0] WRITEMODE_A = "NORMAL";
  parameter [127:0] WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;

  // Routing inversions. Only CLKAMUX and CLKBMUX ("INV") are modelled.
  parameter DIA17MUX = "DIA17", DIA16MUX = "DIA16", DIA15MUX = "DIA15", DIA14MUX = "DIA14";
  parameter DIA13MUX = "DIA13", DIA12MUX = "DIA12", DIA11MUX = "DIA11", DIA10MUX = "DIA10";
  parameter DIA9MUX = "DIA9", DIA8MUX = "DIA8", DIA7MUX = "DIA7", DIA6MUX = "DIA6";
  parameter DIA5MUX = "DIA5", DIA4MUX = "DIA4", DIA3MUX = "DIA3", DIA2MUX = "DIA2";
  parameter DIA1MUX = "DIA1", DIA0MUX = "DIA0", ADA13MUX = "ADA13", ADA12MUX = "ADA12";
  parameter ADA11MUX = "ADA11", ADA10MUX = "ADA10", ADA9MUX = "ADA9", ADA8MUX = "ADA8";
  parameter ADA7MUX = "ADA7", ADA6MUX = "ADA6", ADA5MUX = "ADA5", ADA4MUX = "ADA4";
  parameter ADA3MUX = "ADA3", ADA2MUX = "ADA2", ADA1MUX = "ADA1", ADA0MUX = "ADA0";
  parameter CEAMUX = "CEA", OCEAMUX = "OCEA", WEAMUX = "WEA";
  parameter [127:0] CLKAMUX = "CLKA";
  parameter RSTAMUX = "RSTA", CSA2MUX = "CSA2", CSA1MUX = "CSA1", CSA0MUX = "CSA0";
  parameter DOA17MUX = "DOA17", DOA16MUX = "DOA16", DOA15MUX = "DOA15", DOA14MUX = "DOA14";
  parameter DOA13MUX = "DOA13", DOA12MUX = "DOA12", DOA11MUX = "DOA11", DOA10MUX = "DOA10";
  parameter DOA9MUX = "DOA9", DOA8MUX = "DOA8", DOA7MUX = "DOA7", DOA6MUX = "DOA6";
  parameter DOA5MUX = "DOA5", DOA4MUX = "DOA4", DOA3MUX = "DOA3", DOA2MUX = "DOA2";
  parameter DOA1MUX = "DOA1", DOA0MUX = "DOA0";
  parameter DIB17MUX = "DIB17", DIB16MUX = "DIB16", DIB15MUX = "DIB15", DIB14MUX = "DIB14";
  parameter DIB13MUX = "DIB13", DIB12MUX = "DIB12", DIB11MUX = "DIB11", DIB10MUX = "DIB10";
  parameter DIB9MUX = "DIB9", DIB8MUX = "DIB8", DIB7MUX = "DIB7", DIB6MUX = "DIB6";
  parameter DIB5MUX = "DIB5", DIB4MUX = "DIB4", DIB3MUX = "DIB3", DIB2MUX = "DIB2";
  parameter DIB1MUX = "DIB1", DIB0MUX = "DIB0", ADB13MUX = "ADB13", ADB12MUX = "ADB12";
  parameter ADB11MUX = "ADB11", ADB10MUX = "ADB10", ADB9MUX = "ADB9", ADB8MUX = "ADB8";
  parameter ADB7MUX = "ADB7", ADB6MUX = "ADB6", ADB5MUX = "ADB5", ADB4MUX = "ADB4";
  parameter ADB3MUX = "ADB3", ADB2MUX = "ADB2", ADB1MUX = "ADB1", ADB0MUX = "ADB0";
  parameter CEBMUX = "CEB", OCEBMUX = "OCEB", WEBMUX = "WEB";
  parameter [127:0] CLKBMUX = "CLKB";
  parameter RSTBMUX = "RSTB", CSB2MUX = "CSB2", CSB1MUX = "CSB1", CSB0MUX = "CSB0";
  parameter DOB17MUX = "DOB17", DOB16MUX = "DOB16", DOB15MUX = "DOB15", DOB14MUX = "DOB14";
  parameter DOB13MUX = "DOB13", DOB12MUX = "DOB12", DOB11MUX = "DOB11", DOB10MUX = "DOB10";
  parameter DOB9MUX = "DOB9", DOB8MUX = "DOB8", DOB7MUX = "DOB7", DOB6MUX = "DOB6";
  parameter DOB5MUX = "DOB5", DOB4MUX = "DOB4", DOB3MUX = "DOB3", DOB2MUX = "DOB2";
  parameter DOB1MUX = "DOB1", DOB0MUX = "DOB0";

  // INITIAL CONTENTS
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0;
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0;
  input  CEA, OCEA, CLKA, WEA, RSTA;
  input  CSA2, CSA1, CSA0;
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0;
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0;
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0;
  input  CEB, OCEB, CLKB, WEB, RSTB;
  input  CSB2, CSB1, CSB0;
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0;

  // PIN BUSES
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [2:0]  csa = {CSA2, CSA1, CSA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  csb = {CSB2, CSB1, CSB0};

  // 36-BIT PSEUDO-DUAL-PORT MAPPING
  // DATA_WIDTH_A = 36 makes port A the write port and DATA_WIDTH_B = 36 makes
  // port B the read port. A 36-bit word w is written as {DIB[17:0], DIA[17:0]}
  // and read back as {DOB[17:0], DOA[17:0]}, so bits 17:0 travel on the A pins
  // and bits 35:18 on the B pins in both directions. Both ports take the word
  // address from AD[13:5]. On the write port AD[3:0] are the byte enables of
  // bits 8:0, 17:9, 26:18 and 35:27, and WEA must be high. The whole read word,
  // DOA included, is clocked by CLKB and uses CEB, OCEB, RSTB and REGMODE_B.
  //
  // Storage is 512 groups of four 9-bit lanes. Word w is group w at 36 bits,
  // lanes 2*w[0] and 2*w[0]+1 of group w/2 at 18 bits, and lane w[1:0] of
  // group w/4 at 9 bits, which gives every width the group address AD[13:5].
  // INITVAL_nn holds rows 16*nn to 16*nn+15 of 18 bits, each in a 20-bit slot,
  // and row r is the low (r even) or high (r odd) half of group r/2.

  localparam A_WIDE = (DATA_WIDTH_A == 36);
  localparam B_WIDE = (DATA_WIDTH_B == 36);
  localparam TRUE_DUAL = !A_WIDE && !B_WIDE;
  localparam A_NARROW = (DATA_WIDTH_A < 9);
  localparam B_NARROW = (DATA_WIDTH_B < 9);
  localparam A_OUTREG = (REGMODE_A == "OUTREG");
  localparam B_OUTREG = (REGMODE_B == "OUTREG");

`ifndef ECP5_DP16KD_COLLISION_NS
  `define ECP5_DP16KD_COLLISION_NS 1.0
`endif

  // Reads that collide with a write on the other port return X in four-state
  // simulators. Verilator has no X, so it returns this lane pattern instead.
`ifdef VERILATOR
  localparam [35:0] COLLISION = 36'hAAAAAAAAA;
`else
  localparam [35:0] COLLISION = {36{1'bx}};
`endif
  localparam real COLLISION_WINDOW = `ECP5_DP16KD_COLLISION_NS;

  function [2:0] chip_select;
    input [127:0] text;   // "0bxyz"
    chip_select = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  localparam [2:0] SELECT_A = chip_select(CSDECODE_A);
  localparam [2:0] SELECT_B = chip_select(CSDECODE_B);

  localparam [35:0] SHOW_A = A_NARROW ? (36'd1 << DATA_WIDTH_A) - 36'd1 : {36{1'b1}};
  localparam [35:0] SHOW_B = B_NARROW ? (36'd1 << DATA_WIDTH_B) - 36'd1 : {36{1'b1}};

  // ADDRESS AND LANE DECODE
  function [3:0] read_lanes;
    input integer width;
    input [13:0] address;
    case (width)
      9:       read_lanes = 4'b0001 << address[4:3];
      18:      read_lanes = address[4] ? 4'b1100 : 4'b0011;
      default: read_lanes = 4'b1111;
    endcase
  endfunction

  function [3:0] write_lanes;
    input integer width;
    input [13:0] address;
    case (width)
      9:       write_lanes = 4'b0001 << address[4:3];
      18:      write_lanes = address[4] ? {address[1:0], 2'b00} : {2'b00, address[1:0]};
      default: write_lanes = address[3:0];
    endcase
  endfunction

  // A word of 1, 2 or 4 bits lies in lane AD[4:3] at bit AD[2:0], 2 AD[2:1] or 4 AD[2].
  function integer narrow_offset;
    input integer width;
    input [13:0] address;
    case (width)
      1:       narrow_offset = 9 * {30'd0, address[4:3]} + {29'd0, address[2:0]};
      2:       narrow_offset = 9 * {30'd0, address[4:3]} + 2 * {30'd0, address[2:1]};
      default: narrow_offset = 9 * {30'd0, address[4:3]} + 4 * {31'd0, address[2]};
    endcase
  endfunction

  function [35:0] lane_bits;
    input [3:0] lanes;
    integer lane;
    begin
      lane_bits = 36'd0;
      for (lane = 0; lane < 4; lane = lane + 1)
        if (lanes[lane])
          lane_bits[9 * lane +: 9] = 9'h1FF;
    end
  endfunction

  // bits of the word at an address, from its lanes at 9 bits and up
  function [35:0] word_bits;
    input integer width;
    input [13:0] address;
    input [3:0]  lanes;
    if (width < 9)
      word_bits = ((36'd1 << width) - 36'd1) << narrow_offset(width, address);
    else
      word_bits = lane_bits(lanes);
  endfunction

  function [35:0] lane_data;
    input integer width;
    input [13:0] address;
    input [17:0] low;
    input [17:0] high;
    case (width)
      1, 2, 4: lane_data = ({18'd0, low} & ((36'd1 << width) - 36'd1)) << narrow_offset(width, address);
      9:       lane_data = {4{low[8:0]}};
      18:      lane_data = {2{low}};
      default: lane_data = {high, low};
    endcase
  endfunction

  function [35:0] merge;
    input [35:0] base;
    input [35:0] data;
    input [35:0] bits;
    merge = (base & ~bits) | (data & bits);
  endfunction

  function [35:0] extract;
    input integer width;
    input [13:0] address;
    input [35:0] group;
    case (width)
      1, 2, 4: extract = (group >> narrow_offset(width, address)) & ((36'd1 << width) - 36'd1);
      9:       extract = {27'd0, group[9 * address[4:3] +: 9]};
      18:      extract = {18'd0, group[18 * address[4] +: 18]};
      default: extract = group;
    endcase
  endfunction

  function [17:0] narrow;
    input [35:0] word;
    narrow = word[17:0];
  endfunction

  // STORAGE
  /* verilator lint_off MULTIDRIVEN */
  reg [35:0] memory [0:511];
  /* verilator lint_on MULTIDRIVEN */

  task load_rows;
    input integer index;
    input [319:0] value;
    integer slot;
    integer row;
    reg [35:0] pair;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      row = 16 * index + slot;
      pair = memory[row / 2];
      if (row % 2 == 1)
        pair[35:18] = value[20 * slot +: 18];
      else
        pair[17:0] = value[20 * slot +: 18];
      memory[row / 2] = pair;
    end
  endtask

  // PORT STATE
  reg [17:0] latch_a;
  reg [17:0] register_a;
  reg [35:0] latch_b;
  reg [35:0] register_b;
  integer    reads_a;       // latch loads, to tie a late collision to its read
  integer    reads_b;
  integer    spoiled_a;     // read of port A hit by a later port B write
  integer    spoiled_b;
  real       write_time_a;
  real       write_time_b;
  real       read_time_a;
  real       read_time_b;
  reg [8:0]  write_group_a;
  reg [8:0]  write_group_b;
  reg [8:0]  read_group_a;
  reg [8:0]  read_group_b;
  reg [35:0] write_bits_a;
  reg [35:0] write_bits_b;
  reg [35:0] read_bits_a;
  reg [35:0] read_bits_b;
  reg        warned_b;

  integer group_index;

  initial begin
    latch_a = 18'd0;
    register_a = 18'd0;
    latch_b = 36'd0;
    register_b = 36'd0;
    reads_a = 0;
    reads_b = 0;
    spoiled_a = -1;
    spoiled_b = -1;
    write_time_a = -1.0e9;
    write_time_b = -1.0e9;
    read_time_a = -1.0e9;
    read_time_b = -1.0e9;
    write_group_a = 9'd0;
    write_group_b = 9'd0;
    read_group_a = 9'd0;
    read_group_b = 9'd0;
    write_bits_a = 36'd0;
    write_bits_b = 36'd0;
    read_bits_a = 36'd0;
    read_bits_b = 36'd0;
    warned_b = 1'b0;

    if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) &&
          (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36)) &&
        !((DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4) && DATA_WIDTH_B == DATA_WIDTH_A)) begin
      $display("%m: data widths %0d and %0d are not modelled (9, 18 and 36, or 1, 2 or 4 on both ports, are)",
               DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")) begin
      $display("%m: REGMODE must be NOREG or OUTREG");
      $finish;
    end
    if (B_WIDE && REGMODE_A != REGMODE_B) begin
      $display("%m: a 36-bit read port needs REGMODE_A equal to REGMODE_B");
      $finish;
    end
    if (RESETMODE != "SYNC") begin
      $display("%m: RESETMODE %0s is not modelled", RESETMODE);
      $finish;
    end
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")) begin
      $display("%m: WRITEMODE must be NORMAL, WRITETHROUGH or READBEFOREWRITE");
      $finish;
    end

    for (group_index = 0; group_index < 512; group_index = group_index + 1)
      memory[group_index] = 36'd0;

    // INITIAL CONTENTS
    load_rows(0, INITVAL_00);
    load_rows(1, INITVAL_01);
    load_rows(2, INITVAL_02);
    load_rows(3, INITVAL_03);
    load_rows(4, INITVAL_04);
    load_rows(5, INITVAL_05);
    load_rows(6, INITVAL_06);
    load_rows(7, INITVAL_07);
    load_rows(8, INITVAL_08);
    load_rows(9, INITVAL_09);
    load_rows(10, INITVAL_0A);
    load_rows(11, INITVAL_0B);
    load_rows(12, INITVAL_0C);
    load_rows(13, INITVAL_0D);
    load_rows(14, INITVAL_0E);
    load_rows(15, INITVAL_0F);
    load_rows(16, INITVAL_10);
    load_rows(17, INITVAL_11);
    load_rows(18, INITVAL_12);
    load_rows(19, INITVAL_13);
    load_rows(20, INITVAL_14);
    load_rows(21, INITVAL_15);
    load_rows(22, INITVAL_16);
    load_rows(23, INITVAL_17);
    load_rows(24, INITVAL_18);
    load_rows(25, INITVAL_19);
    load_rows(26, INITVAL_1A);
    load_rows(27, INITVAL_1B);
    load_rows(28, INITVAL_1C);
    load_rows(29, INITVAL_1D);
    load_rows(30, INITVAL_1E);
    load_rows(31, INITVAL_1F);
    load_rows(32, INITVAL_20);
    load_rows(33, INITVAL_21);
    load_rows(34, INITVAL_22);
    load_rows(35, INITVAL_23);
    load_rows(36, INITVAL_24);
    load_rows(37, INITVAL_25);
    load_rows(38, INITVAL_26);
    load_rows(39, INITVAL_27);
    load_rows(40, INITVAL_28);
    load_rows(41, INITVAL_29);
    load_rows(42, INITVAL_2A);
    load_rows(43, INITVAL_2B);
    load_rows(44, INITVAL_2C);
    load_rows(45, INITVAL_2D);
    load_rows(46, INITVAL_2E);
    load_rows(47, INITVAL_2F);
    load_rows(48, INITVAL_30);
    load_rows(49, INITVAL_31);
    load_rows(50, INITVAL_32);
    load_rows(51, INITVAL_33);
    load_rows(52, INITVAL_34);
    load_rows(53, INITVAL_35);
    load_rows(54, INITVAL_36);
    load_rows(55, INITVAL_37);
    load_rows(56, INITVAL_38);
    load_rows(57, INITVAL_39);
    load_rows(58, INITVAL_3A);
    load_rows(59, INITVAL_3B);
    load_rows(60, INITVAL_3C);
    load_rows(61, INITVAL_3D);
    load_rows(62, INITVAL_3E);
    load_rows(63, INITVAL_3F);
  end

  // CLOCKS AND SELECTS
  wire clock_a = CLKA ^ (CLKAMUX == "INV");
  wire clock_b = CLKB ^ (CLKBMUX == "INV");
  wire selected_a = (csa == SELECT_A);
  wire selected_b = (csb == SELECT_B);

  wire [35:0] shown_a = (spoiled_a == reads_a) ? COLLISION & SHOW_A : {18'd0, latch_a};
  wire [35:0] shown_b = (spoiled_b == reads_b) ? COLLISION & SHOW_B : latch_b;

  // PORT A
  always @(posedge clock_a) begin : port_a
    reg [8:0]  group;
    reg [35:0] bits;
    reg [35:0] stored;
    reg [35:0] updated;
    group = ada[13:5];
    stored = memory[group];
    updated = stored;

    if (CEA && selected_a && WEA) begin
      bits = word_bits(DATA_WIDTH_A, ada, write_lanes(DATA_WIDTH_A, ada));
      updated = merge(stored, lane_data(DATA_WIDTH_A, ada, dia, dib), bits);
      if ($realtime - write_time_b < COLLISION_WINDOW && write_group_b == group && (write_bits_b & bits) != 36'd0) begin
        $display("%m: write collision on group %0d at %0t", group, $time);
        updated = merge(updated, COLLISION, write_bits_b & bits);
      end
      if ($realtime - read_time_b < COLLISION_WINDOW && read_group_b == group && (read_bits_b & bits) != 36'd0) begin
        $display("%m: port B read of group %0d collides with a port A write at %0t", group, $time);
        spoiled_b <= reads_b;
      end
      memory[group] = updated;
      write_time_a = $realtime;
      write_group_a = group;
      write_bits_a = bits;
    end

    if (RSTA) begin
      latch_a <= 18'd0;
      register_a <= 18'd0;
    end else begin
      if (OCEA)
        register_a <= shown_a[17:0];
      if (TRUE_DUAL && CEA && selected_a && !(WEA && WRITEMODE_A == "NORMAL")) begin
        bits = word_bits(DATA_WIDTH_A, ada, read_lanes(DATA_WIDTH_A, ada));
        if (WEA && WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= narrow(extract(DATA_WIDTH_A, ada, stored));
        else if ($realtime - write_time_b < COLLISION_WINDOW && write_group_b == group && (write_bits_b & bits) != 36'd0) begin
          $display("%m: port A read of group %0d collides with a port B write at %0t", group, $time);
          latch_a <= COLLISION[17:0] & SHOW_A[17:0];
        end else
          latch_a <= narrow(extract(DATA_WIDTH_A, ada, updated));
        reads_a = reads_a + 1;
        read_time_a = $realtime;
        read_group_a = group;
        read_bits_a = bits;
      end
    end
  end

  // PORT B
  always @(posedge clock_b) begin : port_b
    reg [8:0]  group;
    reg [35:0] bits;
    reg [35:0] stored;
    reg [35:0] updated;
    group = adb[13:5];
    stored = memory[group];
    updated = stored;

    if (CEB && selected_b && WEB) begin
      if (!TRUE_DUAL) begin
        if (!warned_b)
          $display("%m: WEB asserted while port B is not a write port, write ignored");
        warned_b = 1'b1;
      end else begin
        bits = word_bits(DATA_WIDTH_B, adb, write_lanes(DATA_WIDTH_B, adb));
        updated = merge(stored, lane_data(DATA_WIDTH_B, adb, dib, dib), bits);
        if ($realtime - write_time_a < COLLISION_WINDOW && write_group_a == group && (write_bits_a & bits) != 36'd0) begin
          $display("%m: write collision on group %0d at %0t", group, $time);
          updated = merge(updated, COLLISION, write_bits_a & bits);
        end
        if ($realtime - read_time_a < COLLISION_WINDOW && read_group_a == group && (read_bits_a & bits) != 36'd0) begin
          $display("%m: port A read of group %0d collides with a port B write at %0t", group, $time);
          spoiled_a <= reads_a;
        end
        memory[group] = updated;
        write_time_b = $realtime;
        write_group_b = group;
        write_bits_b = bits;
      end
    end

    if (RSTB) begin
      latch_b <= 36'd0;
      register_b <= 36'd0;
    end else begin
      if (OCEB)
        register_b <= shown_b;
      if (CEB && selected_b && !(WEB && TRUE_DUAL && WRITEMODE_B == "NORMAL")) begin
        bits = word_bits(DATA_WIDTH_B, adb, read_lanes(DATA_WIDTH_B, adb));
        if (WEB && TRUE_DUAL && WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= extract(DATA_WIDTH_B, adb, stored);
        else if ($realtime - write_time_a < COLLISION_WINDOW && write_group_a == group && (write_bits_a & bits) != 36'd0) begin
          $display("%m: port B read of group %0d collides with a port A write at %0t", group, $time);
          latch_b <= COLLISION & SHOW_B;
        end else
          latch_b <= extract(DATA_WIDTH_B, adb, updated);
        reads_b = reads_b + 1;
        read_time_b = $realtime;
        read_group_b = group;
        read_bits_b = bits;
      end
    end
  end

  // OUTPUTS
  wire [35:0] data_a = A_OUTREG ? {18'd0, register_a} : shown_a;
  wire [35:0] data_b = B_OUTREG ? register_b : shown_b;
  wire [17:0] doa = B_WIDE ? data_b[17:0] : data_a[17:0];
  wire [17:0] dob = B_WIDE ? data_b[35:18] : data_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule
