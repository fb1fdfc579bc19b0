`timescale 1ps / 1fs

// SPI NOR flash of 16 MB in mode 0 with the common single-line command set.
module spi_flash (
  input  wire sck,
  input  wire cs_n,
  input  wire mosi,
  output reg  miso
);

  localparam integer SLOTS = 24;                // 64 KB sectors held in memory
  localparam [23:0]  JEDEC_ID = 24'hEF4018;     // 128 Mbit, single line
  localparam real    SCK_MIN_PERIOD = 60000.0;  // ps

  // busy times, shortened from the datasheet figures
  real page_program_time = 20.0e6;              // ps
  real sector_erase_time = 200.0e6;

  integer error_count = 0;

  task automatic error(input string text);
    error_count = error_count + 1;
    $display("ERROR flash at %0.3f ns: %s", $realtime / 1000.0, text);
  endtask

  // MEMORY
  // A sector takes a slot when it is first programmed or erased. Bytes never written read a
  // pattern of their address.
  logic [7:0]  slot_byte [0:SLOTS * 65536 - 1];
  logic [7:0]  slot_sector [0:SLOTS-1];
  integer      slots_used = 0;

  function automatic [7:0] pattern(input [23:0] address);
    pattern = address[7:0] ^ address[15:8] ^ {address[19:16], address[23:20]} ^ 8'h3C;
  endfunction

  function automatic integer slot_of(input [23:0] address);
    integer k;
    slot_of = -1;
    for (k = 0; k < slots_used; k = k + 1)
      if (slot_sector[k] == address[23:16]) slot_of = k;
  endfunction

  function automatic [7:0] read_byte(input [23:0] address);
    integer slot;
    slot = slot_of(address);
    read_byte = slot < 0 ? pattern(address) : slot_byte[slot * 65536 + address[15:0]];
  endfunction

  task automatic take_slot(input [23:0] address, output integer slot);
    integer i;
    slot = slot_of(address);
    if (slot < 0) begin
      if (slots_used == SLOTS) begin
        error("model out of sector slots");
        slot = 0;
      end else begin
        slot = slots_used;
        slots_used = slots_used + 1;
        slot_sector[slot] = address[23:16];
        for (i = 0; i < 65536; i = i + 1) slot_byte[slot * 65536 + i] = pattern({address[23:16], i[15:0]});
      end
    end
  endtask

  // operations seen, for the testbench
  integer write_enables = 0;
  integer programs = 0;
  integer erases = 0;
  logic [23:0] last_program = 24'd0;
  logic [23:0] last_erase = 24'd0;
  integer      last_program_bytes = 0;

  // STATUS
  bit  write_in_progress = 1'b0;
  bit  write_enable_latch = 1'b0;
  real busy_until = 0.0;

  always begin
    #(1000000);
    if (write_in_progress && $realtime >= busy_until) begin
      write_in_progress = 1'b0;
      write_enable_latch = 1'b0;
    end
  end

  // SERIAL INTERFACE
  logic [7:0]  opcode;
  logic [7:0]  shift_in;
  integer      bits_in;
  integer      bytes_in;
  logic [23:0] address;
  logic [7:0]  program_data [0:255];
  integer      program_bytes;
  logic [7:0]  shift_out;
  integer      read_address;
  real         last_rise = -1.0e9;

  initial miso = 1'b0;

  always @(negedge cs_n) begin
    if (sck !== 1'b0) error("chip select fell with the clock high, not mode 0");
    bits_in = 0;
    bytes_in = 0;
    program_bytes = 0;
    opcode = 8'h00;
    shift_out = 8'h00;
  end

  always @(posedge sck) begin
    if (!cs_n) begin
      if ($realtime - last_rise < SCK_MIN_PERIOD)
        error($sformatf("SPI clock period %0.1f ns", ($realtime - last_rise) / 1000.0));
      last_rise = $realtime;
      shift_in = {shift_in[6:0], mosi};
      bits_in = bits_in + 1;
      if (bits_in == 8) begin
        bits_in = 0;
        take_command_byte(shift_in);
        bytes_in = bytes_in + 1;
      end
    end
  end

  always @(negedge sck) begin
    if (!cs_n) begin
      miso = shift_out[7];
      shift_out = {shift_out[6:0], 1'b0};
      if (bits_in == 7) next_output_byte();
    end
  end

  // The byte after the one now leaving, loaded as its last bit goes out.
  task automatic next_output_byte();
    case (opcode)
      8'h05: shift_out = {6'd0, write_enable_latch, write_in_progress};
      8'h9F: shift_out = bytes_in == 1 ? JEDEC_ID[15:8] : bytes_in == 2 ? JEDEC_ID[7:0] : 8'h00;
      8'h03, 8'h0B: if (bytes_in >= (opcode == 8'h03 ? 4 : 5)) begin
        shift_out = read_byte(read_address[23:0]);
        read_address = read_address + 1;
      end
      default: shift_out = 8'h00;
    endcase
  endtask

  task automatic take_command_byte(input [7:0] value);
    if (bytes_in == 0) begin
      opcode = value;
      if (write_in_progress && value != 8'h05)
        error($sformatf("command %02h while the flash is busy", value));
      case (value)
        8'h05: shift_out = {6'd0, write_enable_latch, write_in_progress};
        8'h9F: shift_out = JEDEC_ID[23:16];
        8'h03, 8'h0B, 8'h02, 8'hD8, 8'h20, 8'h06, 8'h04: ;
        default: error($sformatf("unexpected flash command %02h", value));
      endcase
    end else if (bytes_in <= 3) begin
      address = {address[15:0], value};
      if (bytes_in == 3 && opcode == 8'h03) begin
        read_address = address;
        shift_out = read_byte(read_address[23:0]);
        read_address = read_address + 1;
      end
      if (bytes_in == 3 && opcode == 8'h0B) read_address = address;
    end else if (opcode == 8'h0B && bytes_in == 4) begin
      shift_out = read_byte(read_address[23:0]);
      read_address = read_address + 1;
    end else if (opcode == 8'h02) begin
      if (program_bytes < 256) program_data[program_bytes] = value;
      program_bytes = program_bytes + 1;
    end
  endtask

  // A write command acts when chip select rises after a whole number of bytes.
  always @(posedge cs_n) begin : execute
    integer i, slot;
    if (sck !== 1'b0) error("chip select rose with the clock high, not mode 0");
    if (bits_in != 0 && (opcode == 8'h02 || opcode == 8'hD8 || opcode == 8'h20 || opcode == 8'h06))
      error($sformatf("command %02h ended after %0d bytes and %0d bits", opcode, bytes_in, bits_in));
    else if (!write_in_progress) begin
      case (opcode)
        8'h06: if (bytes_in == 1) begin
          write_enable_latch = 1'b1;
          write_enables = write_enables + 1;
        end
        8'h04: write_enable_latch = 1'b0;
        8'h02: if (bytes_in >= 5) begin
          if (!write_enable_latch) error("page program without write enable");
          else begin
            take_slot(address, slot);
            for (i = 0; i < program_bytes && i < 256; i = i + 1)
              slot_byte[slot * 65536 + {address[15:8], address[7:0] + i[7:0]}]
                = slot_byte[slot * 65536 + {address[15:8], address[7:0] + i[7:0]}] & program_data[i];
            programs = programs + 1;
            last_program = address;
            last_program_bytes = program_bytes;
            write_in_progress = 1'b1;
            busy_until = $realtime + page_program_time;
          end
        end
        8'hD8, 8'h20: if (bytes_in == 4) begin
          if (!write_enable_latch) error("erase without write enable");
          else begin
            take_slot(address, slot);
            for (i = 0; i < (opcode == 8'hD8 ? 65536 : 4096); i = i + 1)
              slot_byte[slot * 65536 + (opcode == 8'hD8 ? i : {address[15:12], i[11:0]})] = 8'hFF;
            erases = erases + 1;
            last_erase = address;
            write_in_progress = 1'b1;
            busy_until = $realtime + sector_erase_time;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
