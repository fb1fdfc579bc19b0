// Tower store: eleven banks that keep the last two events as rotated chunk copies.
module tower_store (
    input  wire          clk,
    input  wire          read_clk,
    input  wire          rst,
    input  wire [159:0]  column_et,
    input  wire          column_valid,
    input  wire [4:0]    column_phi,

    input  wire          read_whole,     // request whole rows, rotation 0
    input  wire [175:0]  read_plan,      // per bank, four {row index, rotation}
    output wire [3167:0] data_first,     // per bank, blocks 0 to 7, 36 bits each
    output wire [3167:0] data_second
);

    // A tower is stored as {saturated, et} in one 9-bit byte lane.
    function [8:0] with_flag;
        input [7:0] et;
        with_flag = {&et, et};
    endfunction

    // SLOTS
    // The slot changes after the last chunk write of an event, so reads always see the
    // last complete event and the next one writes the other slot.
    reg  write_slot;
    wire read_slot = ~write_slot;

    // CHUNK ASSEMBLY
    reg [539:0] partial;             // towers 0 to 2 of the open chunk, 27 bits per row
    reg [395:0] write_data;          // per bank
    reg [323:0] upper_data;          // chunk of row bank + 11, banks 0 to 8
    reg         write_enable;
    reg         write_index;
    reg [2:0]   write_chunk;

    wire chunk_done = column_valid && column_phi[1:0] == 2'd3;

    integer row;
    integer bank;

    always @(posedge clk)
        if (column_valid && !chunk_done)
            for (row = 0; row < 20; row = row + 1)
                case (column_phi[1:0])
                    2'd0:    partial[27*row +: 9]      <= with_flag(column_et[8*row +: 8]);
                    2'd1:    partial[27*row + 9 +: 9]  <= with_flag(column_et[8*row +: 8]);
                    default: partial[27*row + 18 +: 9] <= with_flag(column_et[8*row +: 8]);
                endcase

    always @(posedge clk)
        for (bank = 0; bank < 11; bank = bank + 1)
            if (chunk_done) begin
                write_data[36*bank +: 36] <= {with_flag(column_et[8*bank +: 8]), partial[27*bank +: 27]};
                if (bank < 9)
                    upper_data[36*bank +: 36] <= {with_flag(column_et[8*(bank + 11) +: 8]),
                                                  partial[27*(bank + 11) +: 27]};
            end else if (bank < 9) begin
                write_data[36*bank +: 36] <= upper_data[36*bank +: 36];
            end

    // WRITE SEQUENCE
    // Rows 0 to 10 are written in the cycle after their chunk is complete, rows 11 to 19
    // one cycle later. Chunks complete at least four cycles apart, so the two writes of a
    // chunk never meet the next one.
    always @(posedge clk)
        if (rst) begin
            write_slot   <= 1'b0;
            write_enable <= 1'b0;
            write_index  <= 1'b0;
            write_chunk  <= 3'd0;
        end else begin
            if (write_enable && write_index && write_chunk == 3'd7)
                write_slot <= ~write_slot;

            if (chunk_done) begin
                write_enable <= 1'b1;
                write_index  <= 1'b0;
                write_chunk  <= column_phi[4:2];
            end else if (write_enable && !write_index) begin
                write_index  <= 1'b1;
            end else begin
                write_enable <= 1'b0;
            end
        end

    // BANKS
    genvar b;
    generate
        for (b = 0; b < 11; b = b + 1) begin : banks
            wire bank_write = write_enable && (b < 9 || !write_index);

            store_bank #(.UPPER(b < 9 ? 1 : 0)) bank_ram (
                .clk          (clk),
                .read_clk     (read_clk),
                .rst          (rst),
                .write_enable (bank_write),
                .write_row    ({write_slot, write_index}),
                .write_chunk  (write_chunk),
                .write_data   (write_data[36*b +: 36]),
                .read_slot    (read_slot),
                .read_whole   (read_whole),
                .read_plan    (read_plan[16*b +: 16]),
                .data_first   (data_first[288*b +: 288]),
                .data_second  (data_second[288*b +: 288])
            );
        end
    endgenerate

endmodule
