// Clause 22 management frames on MDC and MDIO.
module mdio_master (
    input  wire        clk,                  // eth, 125 MHz
    input  wire        rst,
    input  wire        start,
    input  wire        write,                // 1 write frame, 0 read frame
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output wire        busy,
    output reg  [15:0] read_data,            // last data read

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    // MDC is the eth clock divided by 64. MDIO changes a quarter period after the falling
    // edge and is sampled in the last eth cycle before the rising edge, which leaves the PHY
    // about 500 ns after its own rising edge to drive read data.
    localparam [5:0] DRIVE_COUNT  = 6'd8;
    localparam [5:0] SAMPLE_COUNT = 6'd31;
    localparam [5:0] RISE_COUNT   = 6'd31;
    localparam [5:0] FALL_COUNT   = 6'd63;

    reg        active;
    reg [5:0]  divider;
    reg [6:0]  bit_index;                    // 0 to 63 for the frame, 64 for the last half bit
    reg [63:0] frame;
    reg        read_frame;
    reg        mdio_sample;
    reg [15:0] read_shift;

    assign busy = active;

    // read frame: MDIO is released from the first turnaround bit (bit 46) to the end
    wire release_line = read_frame && bit_index >= 7'd46;

    always @(posedge clk or posedge rst)
        if (rst) begin
            active      <= 1'b0;
            divider     <= 6'd0;
            bit_index   <= 7'd0;
            frame       <= 64'd0;
            read_frame  <= 1'b0;
            read_data   <= 16'd0;
            mdc         <= 1'b0;
            mdio_out    <= 1'b1;
            mdio_oe     <= 1'b0;
            mdio_sample <= 1'b0;
            read_shift  <= 16'd0;
        end else begin
            mdio_sample <= mdio_in;

            if (!active) begin
                mdc     <= 1'b0;
                mdio_oe <= 1'b0;
                if (start) begin
                    active     <= 1'b1;
                    divider    <= 6'd0;
                    bit_index  <= 7'd0;
                    read_frame <= !write;
                    frame      <= {32'hFFFFFFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address,
                                   register_address, 2'b10, write ? write_data : 16'd0};
                end
            end else begin
                divider <= divider + 6'd1;

                // CLOCK
                if (divider == RISE_COUNT && bit_index != 7'd64)
                    mdc <= 1'b1;
                if (divider == FALL_COUNT)
                    mdc <= 1'b0;

                // DRIVE
                if (divider == DRIVE_COUNT) begin
                    mdio_out <= frame[63];
                    mdio_oe  <= bit_index != 7'd64 && !release_line;
                end

                // SAMPLE
                if (divider == SAMPLE_COUNT && read_frame && bit_index >= 7'd48 && bit_index != 7'd64)
                    read_shift <= {read_shift[14:0], mdio_sample};

                // NEXT BIT
                if (divider == FALL_COUNT) begin
                    frame     <= {frame[62:0], 1'b1};
                    bit_index <= bit_index + 7'd1;
                    if (bit_index == 7'd64) begin
                        active <= 1'b0;
                        if (read_frame)
                            read_data <= read_shift;
                    end
                end
            end
        end

endmodule
