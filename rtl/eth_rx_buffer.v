// Receive packet buffer of 4096 9-bit entries in two DP16KD, Gray pointers from eth_rx to eth.
module eth_rx_buffer (
    input  wire        write_clk,
    input  wire        write_rst,
    input  wire        write_enable,
    input  wire [8:0]  write_data,
    output reg         write_room,
    output reg         write_spare,

    input  wire        read_clk,
    input  wire        read_rst,
    input  wire [11:0] read_address,
    output reg  [8:0]  read_data,      // three cycles after read_address
    output reg  [12:0] written,        // entries written, binary
    input  wire [12:0] release_end     // entries below this may be overwritten
);

    localparam [12:0] ONE = 13'd1;

    // Room for a longest frame (1518 bytes) and its two trailer entries, plus two entries
    // for the one-cycle lag of the flag.
    localparam [12:0] MOST_USED = 13'd4096 - 13'd1522;

    function [12:0] to_gray;
        input [12:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [12:0] from_gray;
        input [12:0] value;
        integer      i;
        begin
            from_gray[12] = value[12];
            for (i = 11; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    reg [12:0] receive_read_gray;

    // WRITE SIDE
    reg [12:0] write_pointer;
    reg [12:0] receive_write_gray;
    reg [12:0] released;

    (* async_reg = "true" *) reg [12:0] receive_read_gray_meta;
    (* async_reg = "true" *) reg [12:0] receive_read_gray_sync;

    wire [12:0] write_pointer_next = write_pointer + ONE;

    always @(posedge write_clk or posedge write_rst)
        if (write_rst) begin
            write_pointer          <= 13'd0;
            receive_write_gray     <= 13'd0;
            receive_read_gray_meta <= 13'd0;
            receive_read_gray_sync <= 13'd0;
            released               <= 13'd0;
            write_room             <= 1'b0;
            write_spare            <= 1'b0;
        end else begin
            receive_read_gray_meta <= receive_read_gray;
            receive_read_gray_sync <= receive_read_gray_meta;
            released               <= from_gray(receive_read_gray_sync);
            write_room             <= write_pointer - released <= MOST_USED;
            write_spare            <= write_pointer - released <= 13'd4092;
            if (write_enable) begin
                write_pointer      <= write_pointer_next;
                receive_write_gray <= to_gray(write_pointer_next);
            end
        end

    // READ SIDE
    // The released pointer steps by one entry per cycle, so its Gray code never changes in
    // more than one bit between two samples of the write side.
    reg [12:0] release_pointer;

    (* async_reg = "true" *) reg [12:0] receive_write_gray_meta;
    (* async_reg = "true" *) reg [12:0] receive_write_gray_sync;

    // MEMORY
    // Both blocks are read in every cycle and the reader keeps track of the reads it wanted.
    // The bank choice follows the registered block outputs, so read_data takes a third cycle.
    wire [8:0]  low_data, high_data;
    reg  [1:0]  bank_pipe;

    eth_ram low_bank (
        .write_clk    (write_clk),
        .write_enable (write_enable && !write_pointer[11]),
        .write_address(write_pointer[10:0]),
        .write_data   (write_data),
        .read_clk     (read_clk),
        .read_address (read_address[10:0]),
        .read_data    (low_data)
    );

    eth_ram high_bank (
        .write_clk    (write_clk),
        .write_enable (write_enable && write_pointer[11]),
        .write_address(write_pointer[10:0]),
        .write_data   (write_data),
        .read_clk     (read_clk),
        .read_address (read_address[10:0]),
        .read_data    (high_data)
    );

    always @(posedge read_clk) begin
        bank_pipe <= {bank_pipe[0], read_address[11]};
        read_data <= bank_pipe[1] ? high_data : low_data;
    end

    always @(posedge read_clk or posedge read_rst)
        if (read_rst) begin
            release_pointer         <= 13'd0;
            receive_read_gray       <= 13'd0;
            receive_write_gray_meta <= 13'd0;
            receive_write_gray_sync <= 13'd0;
            written                 <= 13'd0;
        end else begin
            receive_write_gray_meta <= receive_write_gray;
            receive_write_gray_sync <= receive_write_gray_meta;
            written                 <= from_gray(receive_write_gray_sync);
            if (release_pointer != release_end) begin
                release_pointer   <= release_pointer + ONE;
                receive_read_gray <= to_gray(release_pointer + ONE);
            end
        end

endmodule
