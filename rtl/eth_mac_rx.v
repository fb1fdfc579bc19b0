// Receive MAC: frame delimiting, FCS and length checks, buffer writes closed by a status trailer.
module eth_mac_rx (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] rx_byte,
    input  wire       rx_valid,
    input  wire       rx_error,
    input  wire       room,           // space for a longest frame and its trailer
    input  wire       spare,          // space for a trailer alone
    output reg        write_enable,
    output reg  [8:0] write_data
);

    localparam [2:0] WAIT_IDLE = 3'd0, HUNT = 3'd1, PREAMBLE = 3'd2, FRAME = 3'd3, TRAILER = 3'd4;

    localparam [10:0] MIN_LENGTH = 11'd64;
    localparam [10:0] MAX_LENGTH = 11'd1518;
    localparam [31:0] RESIDUE    = 32'hDEBB20E3;

    reg [2:0]  state;
    reg [31:0] crc;
    reg [10:0] length;       // bytes from the destination address through the FCS
    reg        taking;
    reg        line_error;
    reg [7:0]  dropped;      // frames refused for room since the last trailer, saturating

    wire [31:0] crc_next;

    eth_crc32 fcs (.crc(crc), .data(rx_byte), .next(crc_next));

    wire start = rx_valid && rx_byte == 8'hD5 && (state == HUNT || state == PREAMBLE);

    wire fcs_good    = crc == RESIDUE;
    wire length_good = length >= MIN_LENGTH && length <= MAX_LENGTH;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= WAIT_IDLE;
            crc          <= 32'hFFFFFFFF;
            length       <= 11'd0;
            taking       <= 1'b0;
            line_error   <= 1'b0;
            dropped      <= 8'd0;
            write_enable <= 1'b0;
            write_data   <= 9'd0;
        end else begin
            write_enable <= 1'b0;

            // DELIMITING
            // After a reset the line must go idle first, so a frame under way at the
            // release is never taken from its middle.
            case (state)
                WAIT_IDLE:
                    if (!rx_valid)
                        state <= HUNT;

                HUNT, PREAMBLE:
                    if (start) begin
                        state      <= FRAME;
                        crc        <= 32'hFFFFFFFF;
                        length     <= 11'd0;
                        line_error <= 1'b0;
                        taking     <= room;
                        if (!room && dropped != 8'hFF)
                            dropped <= dropped + 8'd1;
                    end else if (rx_valid)
                        state <= (rx_byte == 8'h55) ? PREAMBLE : WAIT_IDLE;

                    // A trailer without a frame reports refused frames as soon as the line
                    // is idle and two entries are free, so no refusal waits for a later frame.
                    else if (dropped != 8'd0 && spare) begin
                        state        <= TRAILER;
                        write_enable <= 1'b1;
                        write_data   <= {1'b1, 4'd0, 1'b1, 3'd0};
                    end else
                        state <= HUNT;

                FRAME:
                    if (rx_valid) begin
                        crc <= crc_next;
                        if (length != 11'h7FF)
                            length <= length + 11'd1;
                        if (rx_error)
                            line_error <= 1'b1;
                        if (taking && length < MAX_LENGTH) begin
                            write_enable <= 1'b1;
                            write_data   <= {1'b0, rx_byte};
                        end
                    end else if (taking) begin
                        state        <= TRAILER;
                        write_enable <= 1'b1;
                        write_data   <= {1'b1, 5'd0, !line_error, length_good, fcs_good};
                    end else
                        state <= HUNT;

                // TRAILER
                // The second trailer entry carries the frames refused before this one.
                default: begin
                    state        <= HUNT;
                    write_enable <= 1'b1;
                    write_data   <= {1'b1, dropped};
                    dropped      <= 8'd0;
                end
            endcase
        end

endmodule
