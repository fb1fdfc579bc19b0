// One byte step of the Ethernet CRC-32 in its reflected form.
module eth_crc32 (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output wire [31:0] next
);

    function [31:0] step;
        input [31:0] value;
        input [7:0]  byte_in;
        integer      i;
        begin
            step = value;
            for (i = 0; i < 8; i = i + 1)
                step = (step >> 1) ^ ((step[0] ^ byte_in[i]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    assign next = step(crc, data);

endmodule
