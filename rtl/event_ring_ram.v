// One DP16KD block as a simple dual-port RAM with the output register, in 2048 x 9 or 512 x 36 mode.
module event_ring_ram #(
    parameter WIDTH = 9                      // 9 or 36
) (
    input  wire             write_clk,
    input  wire             write_enable,
    input  wire [10:0]      write_address,   // 9-bit mode, bits 8:0 in 36-bit mode
    input  wire [WIDTH-1:0] write_data,

    input  wire             read_clk,
    input  wire             read_enable,
    input  wire [10:0]      read_address,
    output wire [WIDTH-1:0] read_data        // two read clocks after the address
);

    localparam WIDE = WIDTH == 36;

    // PORT ADDRESSES
    // In 36-bit mode WEA stays high and the write is gated by the four byte enables on
    // ADA[3:0], the same form yosys uses for this mode.
    wire [13:0] write_word = WIDE ? {write_address[8:0], 1'b0, {4{write_enable}}}
                                  : {write_address, 3'b000};
    wire [13:0] read_word  = WIDE ? {read_address[8:0], 5'd0} : {read_address, 3'b000};
    wire        write_strobe = WIDE ? 1'b1 : write_enable;
    wire [35:0] data_in = {{(36-WIDTH){1'b0}}, write_data};
    wire [35:0] data_out;

    // Both REGMODE values are set, because nextpnr takes the clock-to-out of a 36-bit read
    // from the REGMODE_A table. Reads are enabled only when used, so that an idle read
    // address never meets a write of the other clock.
    DP16KD #(
        .DATA_WIDTH_A       (WIDTH),
        .DATA_WIDTH_B       (WIDTH),
        .REGMODE_A          ("OUTREG"),
        .REGMODE_B          ("OUTREG"),
        .RESETMODE          ("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A         ("0b000"),
        .CSDECODE_B         ("0b000"),
        .WRITEMODE_A        ("NORMAL"),
        .WRITEMODE_B        ("NORMAL"),
        .GSR                ("DISABLED")
    ) ram (
        .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_strobe), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0 (write_word[0]), .ADA1 (write_word[1]), .ADA2 (write_word[2]), .ADA3 (write_word[3]),
        .ADA4 (write_word[4]), .ADA5 (write_word[5]), .ADA6 (write_word[6]), .ADA7 (write_word[7]),
        .ADA8 (write_word[8]), .ADA9 (write_word[9]), .ADA10(write_word[10]), .ADA11(write_word[11]),
        .ADA12(write_word[12]), .ADA13(write_word[13]),
        .DIA0 (data_in[0]), .DIA1 (data_in[1]), .DIA2 (data_in[2]), .DIA3 (data_in[3]),
        .DIA4 (data_in[4]), .DIA5 (data_in[5]), .DIA6 (data_in[6]), .DIA7 (data_in[7]),
        .DIA8 (data_in[8]), .DIA9 (data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
        .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
        .DIA16(data_in[16]), .DIA17(data_in[17]),
        .DIB0 (data_in[18]), .DIB1 (data_in[19]), .DIB2 (data_in[20]), .DIB3 (data_in[21]),
        .DIB4 (data_in[22]), .DIB5 (data_in[23]), .DIB6 (data_in[24]), .DIB7 (data_in[25]),
        .DIB8 (data_in[26]), .DIB9 (data_in[27]), .DIB10(data_in[28]), .DIB11(data_in[29]),
        .DIB12(data_in[30]), .DIB13(data_in[31]), .DIB14(data_in[32]), .DIB15(data_in[33]),
        .DIB16(data_in[34]), .DIB17(data_in[35]),
        .CLKB(read_clk), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0 (read_word[0]), .ADB1 (read_word[1]), .ADB2 (read_word[2]), .ADB3 (read_word[3]),
        .ADB4 (read_word[4]), .ADB5 (read_word[5]), .ADB6 (read_word[6]), .ADB7 (read_word[7]),
        .ADB8 (read_word[8]), .ADB9 (read_word[9]), .ADB10(read_word[10]), .ADB11(read_word[11]),
        .ADB12(read_word[12]), .ADB13(read_word[13]),
        .DOA0 (data_out[0]), .DOA1 (data_out[1]), .DOA2 (data_out[2]), .DOA3 (data_out[3]),
        .DOA4 (data_out[4]), .DOA5 (data_out[5]), .DOA6 (data_out[6]), .DOA7 (data_out[7]),
        .DOA8 (data_out[8]), .DOA9 (data_out[9]), .DOA10(data_out[10]), .DOA11(data_out[11]),
        .DOA12(data_out[12]), .DOA13(data_out[13]), .DOA14(data_out[14]), .DOA15(data_out[15]),
        .DOA16(data_out[16]), .DOA17(data_out[17]),
        .DOB0 (data_out[18]), .DOB1 (data_out[19]), .DOB2 (data_out[20]), .DOB3 (data_out[21]),
        .DOB4 (data_out[22]), .DOB5 (data_out[23]), .DOB6 (data_out[24]), .DOB7 (data_out[25]),
        .DOB8 (data_out[26]), .DOB9 (data_out[27]), .DOB10(data_out[28]), .DOB11(data_out[29]),
        .DOB12(data_out[30]), .DOB13(data_out[31]), .DOB14(data_out[32]), .DOB15(data_out[33]),
        .DOB16(data_out[34]), .DOB17(data_out[35])
    );

    // A 9-bit read leaves on DOB
    generate
        if (WIDE) begin : wide
            assign read_data = data_out[WIDTH-1:0];
        end else begin : narrow
            wire [26:0] unused_lanes = {data_out[35:27], data_out[17:0]};

            assign read_data = data_out[18 +: WIDTH];
        end
    endgenerate

endmodule
