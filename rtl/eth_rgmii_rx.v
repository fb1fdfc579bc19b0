// RGMII receive pins to one byte per rgmii_rxc cycle.
module eth_rgmii_rx #(
    parameter DATA_DELAY = 0   // DELAYF taps on rxd and rx_ctl
) (
    input  wire       rgmii_rxc,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output reg  [7:0] rx_byte,
    output reg        rx_valid,
    output reg        rx_error
);

    wire [4:0] pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] delayed, rise, fall, unused_flag;

    // INPUT CELLS
    genvar pin;
    generate
        for (pin = 0; pin < 5; pin = pin + 1) begin : lane
            DELAYF #(
                .DEL_MODE ("USER_DEFINED"),
                .DEL_VALUE(DATA_DELAY)
            ) delay (
                .A        (pins[pin]),
                .LOADN    (1'b1),
                .MOVE     (1'b0),
                .DIRECTION(1'b0),
                .Z        (delayed[pin]),
                .CFLAG    (unused_flag[pin])
            );

            IDDRX1F capture (
                .D   (delayed[pin]),
                .SCLK(rgmii_rxc),
                .RST (1'b0),
                .Q0  (rise[pin]),
                .Q1  (fall[pin])
            );
        end
    endgenerate

    // BYTE
    // The rising edge carries bits 3 to 0 and RX_DV, the falling edge bits 7 to 4 and
    // RX_DV xor RX_ER.
    always @(posedge rgmii_rxc) begin
        rx_byte  <= {fall[3:0], rise[3:0]};
        rx_valid <= rise[4];
        rx_error <= rise[4] ^ fall[4];
    end

endmodule
