// Flash page buffer, 64 words of 32 bits in distributed RAM with a two-cycle read.
module flash_buffer (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [31:0] write_data,
    input  wire [5:0]  read_address,
    output reg  [31:0] read_data             // two cycles after read_address
);

    // Distributed RAM keeps the read free of the block RAM collision rules. The address is
    // registered before the asynchronous read and the word after it, so neither path meets
    // the address multiplexer.
    (* ram_style = "distributed" *) reg [31:0] memory [0:63];
    reg [5:0] read_hold;

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_hold <= read_address;
        read_data <= memory[read_hold];
    end

endmodule
