// Ethernet port logic between the RGMII cells and the rest of the board.
module eth_core (
    input  wire        clk_eth,
    input  wire        rst_eth,

    // RGMII CELLS
    input  wire        rx_clk,
    input  wire [7:0]  rx_byte,
    input  wire        rx_valid,
    input  wire        rx_error,
    output wire [7:0]  tx_byte,
    output wire        tx_enable,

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

    // RECEIVE CLOCK DOMAIN
    wire       rst_rx;
    wire       write_enable, write_room, write_spare;
    wire [8:0] write_data;
    reg        receive_hold;

    reset_sync #(.STAGES(3)) receive_reset (.clk(rx_clk), .arst(receive_hold), .rst(rst_rx));

    reg receive_running;

    always @(posedge rx_clk or posedge rst_rx)
        if (rst_rx)
            receive_running <= 1'b0;
        else
            receive_running <= 1'b1;

    eth_mac_rx receive_mac (
        .clk         (rx_clk),
        .rst         (rst_rx),
        .rx_byte     (rx_byte),
        .rx_valid    (rx_valid),
        .rx_error    (rx_error),
        .room        (write_room),
        .spare       (write_spare),
        .write_enable(write_enable),
        .write_data  (write_data)
    );

    // HEARTBEAT
    // Never reset, so the watchdog can see the clock return while eth_rx is held.
    reg [2:0] heartbeat_count;

    initial heartbeat_count = 3'd0;

    always @(posedge rx_clk)
        heartbeat_count <= heartbeat_count + 3'd1;

    // ETH_RX RESET SEQUENCE
    // The write side is held at once. The read side enters reset only at a frame boundary of
    // the frame handling, so a request that is running or an echo reply that is being sent
    // from the buffer ends first. The write side is released first.
    localparam [1:0] RUN = 2'd0, DRAIN = 2'd1, HELD = 2'd2, RELEASE = 2'd3;

    wire       watchdog_reset, receive_stopped;
    reg  [1:0] receive_state;
    reg        buffer_reset;

    (* async_reg = "true" *) reg eth_rx_state_meta;
    (* async_reg = "true" *) reg eth_rx_state_sync;

    clock_watchdog #(.TIMEOUT(256), .GAP(24), .RECOVER(8)) receive_watchdog (
        .clk        (clk_eth),
        .rst        (rst_eth),
        .heartbeat  (heartbeat_count[2]),
        .group_reset(watchdog_reset)
    );

    wire receive_cause = rx_hold || watchdog_reset;

    always @(posedge clk_eth or posedge rst_eth)
        if (rst_eth) begin
            eth_rx_state_meta <= 1'b1;
            eth_rx_state_sync <= 1'b1;
            receive_state     <= HELD;
            receive_hold      <= 1'b1;
            buffer_reset      <= 1'b1;
        end else begin
            eth_rx_state_meta <= !receive_running;
            eth_rx_state_sync <= eth_rx_state_meta;
            case (receive_state)
                RUN:
                    if (receive_cause) begin
                        receive_state <= DRAIN;
                        receive_hold  <= 1'b1;
                    end
                DRAIN:
                    if (receive_stopped) begin
                        receive_state <= HELD;
                        buffer_reset  <= 1'b1;
                    end
                HELD:
                    if (!receive_cause && eth_rx_state_sync) begin
                        receive_state <= RELEASE;
                        receive_hold  <= 1'b0;
                    end
                default:
                    if (receive_cause) begin
                        receive_state <= HELD;
                        receive_hold  <= 1'b1;
                    end else if (!eth_rx_state_sync) begin
                        receive_state <= RUN;
                        buffer_reset  <= 1'b0;
                    end
            endcase
        end

    // Registered copy of the state for the frame handling, which fans it out widely.
    reg receive_drain;

    always @(posedge clk_eth or posedge rst_eth)
        if (rst_eth)
            receive_drain <= 1'b1;
        else
            receive_drain <= receive_state != RUN;

    assign rx_in_reset = receive_drain;

    // RECEIVE BUFFER
    wire [11:0] read_address;
    wire [12:0] written, release_end;
    wire [8:0]  read_data;

    eth_rx_buffer receive_buffer (
        .write_clk   (rx_clk),
        .write_rst   (rst_rx),
        .write_enable(write_enable),
        .write_data  (write_data),
        .write_room  (write_room),
        .write_spare (write_spare),
        .read_clk    (clk_eth),
        .read_rst    (buffer_reset),
        .read_address(read_address),
        .read_data   (read_data),
        .written     (written),
        .release_end (release_end)
    );

    // FRAME HANDLING
    wire        request_start, request_busy, response_pending;
    wire [31:0] request_header;
    wire [6:0]  request_commands;
    wire [11:0] request_address, request_read_address;
    wire [47:0] client_mac, own_mac;
    wire [31:0] client_ip, own_ip;
    wire [15:0] client_port;

    wire        arp_pending;
    wire [47:0] arp_target_mac, arp_own_mac;
    wire [31:0] arp_target_ip, arp_own_ip;
    wire        echo_request;
    wire [47:0] echo_mac;
    wire [31:0] echo_ip;
    wire [15:0] echo_checksum;
    wire [10:0] echo_length;

    wire [3:0]  grant;
    wire        response_done, readout_done;
    wire        payload_ready;
    wire        echo_push, response_push, readout_push;
    wire [7:0]  echo_byte, response_byte, readout_byte;
    wire        malformed_drop, sequence_drop;

    eth_receive frames (
        .clk                 (clk_eth),
        .rst                 (rst_eth),
        .written             (written),
        .read_address        (read_address),
        .read_data           (read_data),
        .release_end         (release_end),
        .drain               (receive_drain),
        .stopped             (receive_stopped),
        .mac_address         (mac_address),
        .ip_address          (ip_address),
        .request_start       (request_start),
        .request_header      (request_header),
        .request_commands    (request_commands),
        .request_address     (request_address),
        .client_mac          (client_mac),
        .client_ip           (client_ip),
        .client_port         (client_port),
        .own_mac             (own_mac),
        .own_ip              (own_ip),
        .request_busy        (request_busy),
        .response_pending    (response_pending),
        .request_read_address(request_read_address),
        .arp_pending         (arp_pending),
        .arp_target_mac      (arp_target_mac),
        .arp_target_ip       (arp_target_ip),
        .arp_own_mac         (arp_own_mac),
        .arp_own_ip          (arp_own_ip),
        .arp_grant           (grant[0]),
        .echo_request        (echo_request),
        .echo_mac            (echo_mac),
        .echo_ip             (echo_ip),
        .echo_checksum       (echo_checksum),
        .echo_length         (echo_length),
        .echo_grant          (grant[2]),
        .payload_ready       (payload_ready),
        .payload_push        (echo_push),
        .payload_byte        (echo_byte),
        .count_rx_frame      (count_rx_frame),
        .count_rx_error      (count_rx_error),
        .count_rx_drop       (count_rx_drop),
        .count_request_drop  (malformed_drop)
    );

    // REQUEST EXECUTOR
    wire        response_request;
    wire [47:0] response_mac, response_own_mac;
    wire [31:0] response_ip, response_own_ip;
    wire [15:0] response_port;
    wire [10:0] response_length;

    eth_request requests (
        .clk               (clk_eth),
        .rst               (rst_eth),
        .start             (request_start),
        .header_word       (request_header),
        .command_count     (request_commands),
        .command_address   (request_address),
        .client_mac        (client_mac),
        .client_ip         (client_ip),
        .client_port       (client_port),
        .own_mac           (own_mac),
        .own_ip            (own_ip),
        .busy              (request_busy),
        .response_pending  (response_pending),
        .count_request_drop(sequence_drop),
        .read_address      (request_read_address),
        .read_data         (read_data[7:0]),
        .reg_request       (reg_request),
        .reg_opcode        (reg_opcode),
        .reg_address       (reg_address),
        .reg_mask          (reg_mask),
        .reg_write_data    (reg_write_data),
        .reg_last          (reg_last),
        .reg_done          (reg_done),
        .reg_status        (reg_status),
        .reg_read_data     (reg_read_data),
        .tx_request        (response_request),
        .tx_mac            (response_mac),
        .tx_ip             (response_ip),
        .tx_port           (response_port),
        .tx_own_mac        (response_own_mac),
        .tx_own_ip         (response_own_ip),
        .tx_length         (response_length),
        .tx_grant          (grant[1]),
        .tx_done           (response_done),
        .payload_ready     (payload_ready),
        .payload_push      (response_push),
        .payload_byte      (response_byte)
    );

    // The two sources drop requests in different frame-handling states, never in one cycle.
    assign count_request_drop = malformed_drop || sequence_drop;

    // READOUT SENDER
    wire        readout_request;
    wire [10:0] readout_length;

    eth_readout readout (
        .clk                (clk_eth),
        .rst                (rst_eth),
        .frag_level         (frag_level),
        .frag_read          (frag_read),
        .frag_data          (frag_data),
        .frag_sending       (frag_sending),
        .frag_flush         (frag_flush),
        .readout_port       (readout_port),
        .tx_request         (readout_request),
        .tx_length          (readout_length),
        .tx_grant           (grant[3]),
        .tx_done            (readout_done),
        .payload_ready      (payload_ready),
        .payload_push       (readout_push),
        .payload_byte       (readout_byte),
        .count_datagram_sent(count_datagram_sent)
    );

    // TRANSMIT
    // Only the granted source pushes payload bytes.
    wire       payload_push = echo_push || response_push || readout_push;
    wire [7:0] payload_byte = echo_push ? echo_byte : response_push ? response_byte : readout_byte;

    eth_tx transmit (
        .clk             (clk_eth),
        .rst             (rst_eth),
        .arp_request     (arp_pending),
        .arp_target_mac  (arp_target_mac),
        .arp_target_ip   (arp_target_ip),
        .arp_own_mac     (arp_own_mac),
        .arp_own_ip      (arp_own_ip),
        .response_request(response_request),
        .response_mac    (response_mac),
        .response_ip     (response_ip),
        .response_port   (response_port),
        .response_own_mac(response_own_mac),
        .response_own_ip (response_own_ip),
        .response_length (response_length),
        .echo_request    (echo_request),
        .echo_mac        (echo_mac),
        .echo_ip         (echo_ip),
        .echo_own_mac    (own_mac),
        .echo_own_ip     (own_ip),
        .echo_checksum   (echo_checksum),
        .echo_length     (echo_length),
        .readout_request (readout_request),
        .readout_length  (readout_length),
        .readout_mac     (readout_mac),
        .readout_ip      (readout_ip),
        .readout_port    (readout_port),
        .readout_own_mac (mac_address),
        .readout_own_ip  (ip_address),
        .grant           (grant),
        .response_done   (response_done),
        .readout_done    (readout_done),
        .payload_ready   (payload_ready),
        .payload_push    (payload_push),
        .payload_byte    (payload_byte),
        .tx_byte         (tx_byte),
        .tx_enable       (tx_enable)
    );

endmodule
