// Bank plan of one seed: the row each bank serves, its rotation and its disc class.
module gather_issue (
    input  wire        valid,
    input  wire [4:0]  eta,
    input  wire [4:0]  phi,
    output wire [43:0] read,      // per bank {row index, rotation}
    output wire [32:0] code,      // per bank, disc class 0 to 3 or 4 for no row
    output wire [1:0]  shift      // first window tower within block 0
);

    // Every field below depends on eta or phi alone, so it is a constant table indexed by
    // the 5-bit value. Written as arithmetic, yosys builds carry chains for each compare.

    // Entry eta of bank b is {row found, row index, class}. Half-widths 5, 4, 4, 4, 3, 0
    // for eta distances 0 to 5 give classes 0, 1, 1, 1, 2, 3. Eta 20 to 31 finds no row.
    function [127:0] bank_table;
        input integer bank;
        integer seed;
        integer row;
        integer distance;
        begin
            bank_table = 128'd0;
            for (seed = 0; seed < 20; seed = seed + 1)
                for (row = bank; row < 20; row = row + 11) begin
                    distance = row > seed ? row - seed : seed - row;
                    if (distance <= 5)
                        bank_table[4*seed +: 4] = {1'b1, row >= 11,
                                                   distance == 0 ? 2'd0 :
                                                   distance <= 3 ? 2'd1 :
                                                   distance == 4 ? 2'd2 : 2'd3};
                end
        end
    endfunction

    // Entry phi is (phi + offset) modulo 32.
    function [159:0] start_table;
        input integer offset;
        integer   seed;
        reg [4:0] start_phi;
        begin
            start_phi = 5'd0;
            for (seed = 0; seed < offset; seed = seed + 1)
                start_phi = start_phi + 5'd1;
            for (seed = 0; seed < 32; seed = seed + 1) begin
                start_table[5*seed +: 5] = start_phi;
                start_phi = start_phi + 5'd1;
            end
        end
    endfunction

    // The window starts at phi - 5, {rotation, shift}.
    localparam [159:0] STARTS = start_table(27);

    wire [4:0] start = STARTS[5*phi +: 5];

    assign shift = start[1:0];

    genvar b;
    generate
        for (b = 0; b < 11; b = b + 1) begin : banks
            localparam [127:0] ROWS = bank_table(b);

            wire [3:0] entry = ROWS[4*eta +: 4];

            assign read[4*b +: 4] = {entry[2], start[4:2]};
            assign code[3*b +: 3] = valid && entry[3] ? {1'b0, entry[1:0]} : 3'd4;
        end
    endgenerate

endmodule
