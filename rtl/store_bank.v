// One tower store bank: two rows in every chunk rotation across eight DP16KD blocks.
module store_bank #(
    parameter UPPER = 1                // 0 for a bank without a row at row index 1
) (
    input  wire         clk,
    input  wire         read_clk,
    input  wire         rst,

    // WRITE PORT (proc)
    input  wire         write_enable,
    input  wire [1:0]   write_row,       // {slot, row index}
    input  wire [2:0]   write_chunk,
    input  wire [35:0]  write_data,      // four towers, 9 bits each

    // READ PORT (proc request, read clock data)
    input  wire         read_slot,
    input  wire         read_whole,      // row index 0 first, 1 second, rotation 0
    input  wire [15:0]  read_plan,       // {second B, second A, first B, first A}, {row index, rotation}
    output reg  [287:0] data_first,      // blocks 0 to 7
    output reg  [287:0] data_second
);

    // BLOCKS
    // Block j keeps chunk k at rotation (k - j) mod 8, read from a constant table so that
    // the subtraction does not become a carry chain.
    function [23:0] rotation_table;
        input integer block_index;
        integer   chunk;
        reg [2:0] rotation;
        begin
            rotation = 3'd0;
            for (chunk = 0; chunk < block_index; chunk = chunk + 1)
                rotation = rotation - 3'd1;
            for (chunk = 0; chunk < 8; chunk = chunk + 1) begin
                rotation_table[3*chunk +: 3] = rotation;
                rotation = rotation + 3'd1;
            end
        end
    endfunction

    wire [287:0] block_data;

    genvar block;
    generate
        for (block = 0; block < 8; block = block + 1) begin : blocks
            localparam [23:0] ROTATIONS = rotation_table(block);

            // Blocks 4 to 7 serve the B seed of each access. Reading rotation c - 4 there
            // puts chunks c to c + 3 in blocks 4 to 7, and c - 4 is c with its top bit flipped.
            localparam [3:0] FLIP = block < 4 ? 4'b0000 : 4'b0100;
            localparam       SIDE = block < 4 ? 0 : 4;

            // A bank without a second row reads row index 0 only. A constant address bit
            // would otherwise leave second_half on the synchronous reset of read_address.
            localparam [3:0] KEEP_ROW    = UPPER != 0 ? 4'b1111 : 4'b0111;
            localparam [3:0] WHOLE_UPPER = UPPER != 0 ? 4'b1000 : 4'b0000;

            // READ REQUEST AND PHASE
            // Each block has its own request, phase and address registers so that they are
            // placed next to it, and keep stops yosys from merging the copies. The proc
            // toggle is seen one read edge late, so second_half is high just before the read
            // edge that falls on a proc edge, which loads the second address.
            reg [4:0] request_first;
            reg [4:0] request_second;
            reg       proc_toggle;
            reg       toggle_seen;
            reg       second_half;
            reg [4:0] read_address;

            // The whole-row request goes through the synchronous set and reset of the
            // request registers.
            (* keep *)
            always @(posedge clk) begin
                request_first  <= read_whole ? {read_slot, 4'b0000} :
                                               {read_slot, (read_plan[SIDE +: 4] ^ FLIP) & KEEP_ROW};
                request_second <= read_whole ? {read_slot, WHOLE_UPPER} :
                                               {read_slot, (read_plan[8 + SIDE +: 4] ^ FLIP) & KEEP_ROW};
                proc_toggle    <= rst ? 1'b0 : ~proc_toggle;
            end

            (* keep *)
            always @(posedge read_clk) begin
                toggle_seen  <= proc_toggle;
                second_half  <= toggle_seen ^ proc_toggle;
                read_address <= second_half ? request_second : request_first;
            end

            // Writes are gated by the four byte enables on ADA[3:0], with WEA and CEA tied
            // high, the same form yosys uses for this mode.
            wire [2:0]  rotation = ROTATIONS[3*write_chunk +: 3];
            wire [13:0] write_address = {4'd0, write_row, rotation, 1'b0, {4{write_enable}}};
            wire [13:0] read_word = {4'd0, read_address, 5'd0};
            wire [35:0] read_data;

            // Both REGMODE values are set: in 36-bit mode DOA carries bits 17:0 of the
            // read word, and nextpnr takes its clock-to-out from the REGMODE_A table.
            DP16KD #(
                .DATA_WIDTH_A       (36),
                .DATA_WIDTH_B       (36),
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
                .CLKA (clk),
                .CEA  (1'b1),
                .OCEA (1'b1),
                .WEA  (1'b1),
                .RSTA (1'b0),
                .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                .ADA0 (write_address[0]),  .ADA1 (write_address[1]),  .ADA2 (write_address[2]),
                .ADA3 (write_address[3]),  .ADA4 (write_address[4]),  .ADA5 (write_address[5]),
                .ADA6 (write_address[6]),  .ADA7 (write_address[7]),  .ADA8 (write_address[8]),
                .ADA9 (write_address[9]),  .ADA10(write_address[10]), .ADA11(write_address[11]),
                .ADA12(write_address[12]), .ADA13(write_address[13]),
                .DIA0 (write_data[0]),  .DIA1 (write_data[1]),  .DIA2 (write_data[2]),
                .DIA3 (write_data[3]),  .DIA4 (write_data[4]),  .DIA5 (write_data[5]),
                .DIA6 (write_data[6]),  .DIA7 (write_data[7]),  .DIA8 (write_data[8]),
                .DIA9 (write_data[9]),  .DIA10(write_data[10]), .DIA11(write_data[11]),
                .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]),
                .DIA15(write_data[15]), .DIA16(write_data[16]), .DIA17(write_data[17]),
                .DIB0 (write_data[18]), .DIB1 (write_data[19]), .DIB2 (write_data[20]),
                .DIB3 (write_data[21]), .DIB4 (write_data[22]), .DIB5 (write_data[23]),
                .DIB6 (write_data[24]), .DIB7 (write_data[25]), .DIB8 (write_data[26]),
                .DIB9 (write_data[27]), .DIB10(write_data[28]), .DIB11(write_data[29]),
                .DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]),
                .DIB15(write_data[33]), .DIB16(write_data[34]), .DIB17(write_data[35]),

                .CLKB (read_clk),
                .CEB  (1'b1),
                .OCEB (1'b1),
                .WEB  (1'b0),
                .RSTB (1'b0),
                .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                .ADB0 (read_word[0]),  .ADB1 (read_word[1]),  .ADB2 (read_word[2]),
                .ADB3 (read_word[3]),  .ADB4 (read_word[4]),  .ADB5 (read_word[5]),
                .ADB6 (read_word[6]),  .ADB7 (read_word[7]),  .ADB8 (read_word[8]),
                .ADB9 (read_word[9]),  .ADB10(read_word[10]), .ADB11(read_word[11]),
                .ADB12(read_word[12]), .ADB13(read_word[13]),
                .DOA0 (read_data[0]),  .DOA1 (read_data[1]),  .DOA2 (read_data[2]),
                .DOA3 (read_data[3]),  .DOA4 (read_data[4]),  .DOA5 (read_data[5]),
                .DOA6 (read_data[6]),  .DOA7 (read_data[7]),  .DOA8 (read_data[8]),
                .DOA9 (read_data[9]),  .DOA10(read_data[10]), .DOA11(read_data[11]),
                .DOA12(read_data[12]), .DOA13(read_data[13]), .DOA14(read_data[14]),
                .DOA15(read_data[15]), .DOA16(read_data[16]), .DOA17(read_data[17]),
                .DOB0 (read_data[18]), .DOB1 (read_data[19]), .DOB2 (read_data[20]),
                .DOB3 (read_data[21]), .DOB4 (read_data[22]), .DOB5 (read_data[23]),
                .DOB6 (read_data[24]), .DOB7 (read_data[25]), .DOB8 (read_data[26]),
                .DOB9 (read_data[27]), .DOB10(read_data[28]), .DOB11(read_data[29]),
                .DOB12(read_data[30]), .DOB13(read_data[31]), .DOB14(read_data[32]),
                .DOB15(read_data[33]), .DOB16(read_data[34]), .DOB17(read_data[35])
            );

            assign block_data[36*block +: 36] = read_data;
        end
    endgenerate

    // CAPTURE
    // data_first trails data_second by one read edge. At the third proc edge after a
    // request, data_first holds the first word and data_second the second.
    always @(posedge read_clk) begin
        data_second <= block_data;
        data_first  <= data_second;
    end

endmodule
