// Ethernet port: RGMII cells, receive and transmit MACs, register requests, replies and readout.
module eth_port #(
    parameter RX_DATA_DELAY = 0   // DELAYF taps on the receive data pins
) (
    input  wire        clk_eth,
    input  wire        rst_eth,

    // RGMII
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,

    // ETH_RX RESET
    input  wire        rx_hold,              // RESET bit 6
    output wire        rx_in_reset,          // STATUS bit 12

    // ADDRESSES
    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,
    input  wire [47:0] readout_mac,
    input  wire [31:0] readout_ip,
    input  wire [15:0] readout_port,

    // REGISTER BUS
    output wire        reg_request,
    output wire [7:0]  reg_opcode,
    output wire [31:0] reg_address,
    output wire [31:0] reg_mask,
    output wire [31:0] reg_write_data,
    output wire        reg_last,
    input  wire        reg_done,
    input  wire [7:0]  reg_status,
    input  wire [31:0] reg_read_data,

    // FRAGMENT FIFO
    input  wire [11:0] frag_level,
    output wire        frag_read,
    input  wire [31:0] frag_data,
    output wire        frag_sending,
    input  wire        frag_flush,

    // COUNTS
    output wire        count_rx_frame,
    output wire        count_rx_error,
    output wire        count_rx_drop,
    output wire        count_request_drop,
    output wire        count_datagram_sent
);

    wire [7:0] rx_byte, tx_byte;
    wire       rx_valid, rx_error, tx_enable;

    eth_rgmii_rx #(.DATA_DELAY(RX_DATA_DELAY)) receive_pins (
        .rgmii_rxc   (rgmii_rxc),
        .rgmii_rxd   (rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rx_byte     (rx_byte),
        .rx_valid    (rx_valid),
        .rx_error    (rx_error)
    );

    eth_core core (
        .clk_eth            (clk_eth),
        .rst_eth            (rst_eth),
        .rx_clk             (rgmii_rxc),
        .rx_byte            (rx_byte),
        .rx_valid           (rx_valid),
        .rx_error           (rx_error),
        .tx_byte            (tx_byte),
        .tx_enable          (tx_enable),
        .rx_hold            (rx_hold),
        .rx_in_reset        (rx_in_reset),
        .mac_address        (mac_address),
        .ip_address         (ip_address),
        .readout_mac        (readout_mac),
        .readout_ip         (readout_ip),
        .readout_port       (readout_port),
        .reg_request        (reg_request),
        .reg_opcode         (reg_opcode),
        .reg_address        (reg_address),
        .reg_mask           (reg_mask),
        .reg_write_data     (reg_write_data),
        .reg_last           (reg_last),
        .reg_done           (reg_done),
        .reg_status         (reg_status),
        .reg_read_data      (reg_read_data),
        .frag_level         (frag_level),
        .frag_read          (frag_read),
        .frag_data          (frag_data),
        .frag_sending       (frag_sending),
        .frag_flush         (frag_flush),
        .count_rx_frame     (count_rx_frame),
        .count_rx_error     (count_rx_error),
        .count_rx_drop      (count_rx_drop),
        .count_request_drop (count_request_drop),
        .count_datagram_sent(count_datagram_sent)
    );

    eth_rgmii_tx transmit_pins (
        .clk         (clk_eth),
        .rst         (rst_eth),
        .tx_byte     (tx_byte),
        .tx_enable   (tx_enable),
        .rgmii_txc   (rgmii_txc),
        .rgmii_txd   (rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl)
    );

endmodule
