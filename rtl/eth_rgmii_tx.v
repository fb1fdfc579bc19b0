// RGMII transmit pins from one byte per clk_eth cycle, clock edge-aligned with the data.
module eth_rgmii_tx (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] tx_byte,
    input  wire       tx_enable,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);

    // The PHY delays its sampling clock by about 2 ns (RGMII-ID), so rgmii_txc leaves
    // through the same cell type as the data and changes with it.
    ODDRX1F transmit_clock (.D0(1'b1), .D1(1'b0), .SCLK(clk), .RST(rst), .Q(rgmii_txc));

    ODDRX1F transmit_control (
        .D0  (tx_enable),
        .D1  (tx_enable),
        .SCLK(clk),
        .RST (rst),
        .Q   (rgmii_tx_ctl)
    );

    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : lane
            ODDRX1F transmit_data (
                .D0  (tx_byte[pin]),
                .D1  (tx_byte[pin + 4]),
                .SCLK(clk),
                .RST (rst),
                .Q   (rgmii_txd[pin])
            );
        end
    endgenerate

endmodule
