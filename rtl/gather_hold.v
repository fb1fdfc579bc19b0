// Masked capture of one four-block window, a disc window or half a row of uncovered towers.
module gather_hold (
    input  wire         clk,
    input  wire [143:0] data,       // four blocks from the store, read clock
    input  wire [2:0]   code,       // disc class 0 to 3, 4 nothing, 5 uncovered towers
    input  wire [1:0]   shift,      // first window tower within the first block
    input  wire [15:0]  uncovered,  // towers of the half row outside every disc
    output reg  [143:0] window      // {saturated, et} per tower
);

    // Tower m lies at phi offset m - shift - 5 from the seed. Its keep bit for each
    // {code, shift} is a constant table entry, which maps to one LUT5.
    function [31:0] keep_table;
        input integer position;
        integer index;
        integer offset;
        integer reach;
        begin
            keep_table = 32'd0;
            for (index = 0; index < 32; index = index + 1) begin
                offset = position - index % 4 - 5;
                if (offset < 0)
                    offset = -offset;
                case (index / 4)
                    0:       reach = 5;
                    1:       reach = 4;
                    2:       reach = 3;
                    3:       reach = 0;
                    default: reach = -1;
                endcase
                keep_table[index] = offset <= reach;
            end
        end
    endfunction

    // MASKS
    // Towers are cleared through the flip-flop synchronous reset, so the mask costs no
    // logic between the capture and the adders. An uncovered tower of a whole-row read
    // releases its clear bit through the clear register's own synchronous reset.
    wire whole = code == 3'd5;

    reg [15:0] clear;

    genvar m;
    generate
        for (m = 0; m < 16; m = m + 1) begin : masks
            localparam [31:0] KEEP = keep_table(m);

            always @(posedge clk)
                if (whole && uncovered[m])
                    clear[m] <= 1'b0;
                else
                    clear[m] <= !KEEP[{code, shift}];
        end
    endgenerate

    // CAPTURE
    integer t;

    always @(posedge clk)
        for (t = 0; t < 16; t = t + 1)
            window[9*t +: 9] <= clear[t] ? 9'd0 : data[36*(t/4) + 9*(t%4) +: 9];

endmodule
