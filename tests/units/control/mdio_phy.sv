`timescale 1ps / 1fs

// Clause 22 management interface of a PHY with 32 registers at one address.
module mdio_phy #(
  parameter [4:0] ADDRESS = 5'd1
) (
  input  wire mdc,
  input  wire mdio_out,          // from the station
  input  wire mdio_oe,
  output wire mdio_in            // to the station
);

  integer error_count = 0;
  integer address;

  initial if (!$value$plusargs("phy_address=%d", address)) address = ADDRESS;

  task automatic error(input string text);
    error_count = error_count + 1;
    $display("ERROR PHY at %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  // line with its pull-up
  reg  drive = 1'b0;
  reg  drive_bit = 1'b1;
  wire line = mdio_oe ? mdio_out : drive ? drive_bit : 1'b1;
  assign mdio_in = line;

  always @(posedge mdc)
    if (mdio_oe && drive) error("station and PHY drive MDIO together");

  logic [15:0] phy_register [0:31];
  integer      writes = 0;
  integer      reads = 0;
  logic [4:0]  last_address;
  logic [4:0]  last_register;
  real         mdc_period = 0.0;
  real         last_rise = 0.0;

  initial begin : register_init
    integer i;
    for (i = 0; i < 32; i = i + 1) phy_register[i] = 16'hA500 + i;
  end

  // FRAMES
  // Bit positions after the start field: 1 to 12 opcode, PHY address and register, 13 and 14
  // turnaround, 15 to 30 data.
  integer      ones = 0;
  integer      position = -1;
  logic [11:0] header;
  logic [17:0] body;
  bit          addressed;

  always @(posedge mdc) begin
    if (last_rise > 0.0) mdc_period = $realtime - last_rise;
    last_rise = $realtime;
    if (position < 0) begin
      if (ones >= 32 && line == 1'b0) position = 0;
      ones = line ? ones + 1 : 0;
    end else if (position == 0) begin
      if (line != 1'b1) begin
        error("start field is not 01");
        position = -1;
        ones = 0;
      end else begin
        position = 1;
      end
    end else if (position <= 12) begin
      header = {header[10:0], line};
      if (position == 12) begin
        addressed = header[9:5] == address;
        if (header[11:10] != 2'b01 && header[11:10] != 2'b10) error("opcode is not read or write");
        if (header[11:10] == 2'b10 && addressed) begin
          body = {2'b00, phy_register[header[4:0]]};
          reads = reads + 1;
          last_address = header[9:5];
          last_register = header[4:0];
        end
      end
      position = position + 1;
    end else begin
      if (header[11:10] == 2'b01) body = {body[16:0], line};
      if (position == 30) begin
        if (header[11:10] == 2'b01 && addressed) begin
          if (body[17:16] != 2'b10) error("write turnaround is not 10");
          phy_register[header[4:0]] = body[15:0];
          writes = writes + 1;
          last_address = header[9:5];
          last_register = header[4:0];
        end
        position = -1;
        ones = 0;
      end else begin
        position = position + 1;
      end
    end
  end

  // The PHY drives the second turnaround bit and the data, each after the rising edge before
  // the one that samples it.
  always @(posedge mdc) begin
    #(10000);
    if (position == 14 && header[11:10] == 2'b10 && addressed) begin
      drive = 1'b1;
      drive_bit = 1'b0;
    end else if (position >= 15 && position <= 30 && header[11:10] == 2'b10 && addressed) begin
      drive = 1'b1;
      drive_bit = body[30 - position];
    end else begin
      drive = 1'b0;
      drive_bit = 1'b1;
    end
  end

endmodule
