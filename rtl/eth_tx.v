// Transmit arbitration between whole frames, frame headers and the transmit MAC.
module eth_tx (
    input  wire        clk,
    input  wire        rst,

    // ARP REPLY
    input  wire        arp_request,
    input  wire [47:0] arp_target_mac,
    input  wire [31:0] arp_target_ip,
    input  wire [47:0] arp_own_mac,
    input  wire [31:0] arp_own_ip,

    // REGISTER RESPONSE
    input  wire        response_request,
    input  wire [47:0] response_mac,
    input  wire [31:0] response_ip,
    input  wire [15:0] response_port,
    input  wire [47:0] response_own_mac,
    input  wire [31:0] response_own_ip,
    input  wire [10:0] response_length,     // UDP payload bytes

    // ECHO REPLY
    input  wire        echo_request,
    input  wire [47:0] echo_mac,
    input  wire [31:0] echo_ip,
    input  wire [47:0] echo_own_mac,
    input  wire [31:0] echo_own_ip,
    input  wire [15:0] echo_checksum,
    input  wire [10:0] echo_length,         // ICMP bytes after the checksum

    // READOUT DATAGRAM
    input  wire        readout_request,
    input  wire [47:0] readout_mac,
    input  wire [31:0] readout_ip,
    input  wire [15:0] readout_port,
    input  wire [47:0] readout_own_mac,
    input  wire [31:0] readout_own_ip,
    input  wire [10:0] readout_length,      // UDP payload bytes

    // GRANT AND PAYLOAD
    output reg  [3:0]  grant,               // ARP, response, echo, readout
    output reg         response_done,       // last FCS byte leaves
    output reg         readout_done,
    output reg         payload_ready,
    input  wire        payload_push,
    input  wire [7:0]  payload_byte,

    output reg  [7:0]  tx_byte,
    output reg         tx_enable
);

    localparam [1:0] ARP = 2'd0, RESPONSE = 2'd1, ECHO = 2'd2, READOUT = 2'd3;
    localparam [2:0] IDLE = 3'd0, PREAMBLE = 3'd1, DATA = 3'd2, FCS = 3'd3, GAP = 3'd4;

    localparam [15:0] REGISTER_PORT = 16'd50000;
    localparam [15:0] READOUT_SOURCE_PORT = 16'd50001;

    // ARBITRATION
    // Fixed priority, decided only while no frame is under way. The choice is registered a
    // cycle ahead, which is safe because a source holds its request until its grant.
    // READOUT_PORT can be written 0 at any time, so the readout request counts only with a
    // port that is not 0, and the port is registered with that decision for the grant.
    reg [2:0]  phase;
    reg [1:0]  kind;
    reg [1:0]  winner;
    reg        waiting;
    reg [15:0] readout_port_taken;

    wire readout_ready = readout_request && readout_port != 16'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            winner             <= ARP;
            waiting            <= 1'b0;
            readout_port_taken <= 16'd0;
        end else begin
            winner             <= arp_request ? ARP : response_request ? RESPONSE
                                : echo_request ? ECHO : READOUT;
            waiting            <= arp_request || response_request || echo_request || readout_ready;
            readout_port_taken <= readout_port;
        end

    // FRAME FIELDS
    reg [47:0] destination_mac, source_mac;
    reg [31:0] destination_ip, source_ip;
    reg [15:0] source_port, destination_port;
    reg [15:0] icmp_checksum;
    reg [7:0]  protocol;
    reg [10:0] payload_length, data_length, padded_length, last_index;
    reg [5:0]  header_length;
    reg [15:0] ip_length, udp_length;

    wire [10:0] length_in = (winner == RESPONSE) ? response_length :
                            (winner == ECHO)     ? echo_length :
                            (winner == READOUT)  ? readout_length : 11'd0;

    // HEADER CHECKSUM
    // Identification 0, DF set and TTL 64 are constants of every header. The sum is spread
    // over three cycles, which the preamble leaves free.
    reg [17:0] checksum_source, checksum_destination;
    reg [19:0] checksum_sum;
    reg [16:0] checksum_fold;
    reg [15:0] ip_checksum;

    always @(posedge clk) begin
        checksum_source      <= {2'd0, ip_length} + {2'd0, source_ip[31:16]}
                                + {2'd0, source_ip[15:0]};
        checksum_destination <= {2'd0, destination_ip[31:16]} + {2'd0, destination_ip[15:0]}
                                + {2'd0, 16'h4500 + 16'h4000 + {8'h40, protocol}};
        checksum_sum         <= {2'd0, checksum_source} + {2'd0, checksum_destination};
        checksum_fold        <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
        ip_checksum          <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});
    end

    // HEADER IMAGE
    wire arp = kind == ARP;

    wire [111:0] ethernet_header = {destination_mac, source_mac, 8'h08, arp ? 8'h06 : 8'h00};

    wire [223:0] arp_body = {64'h0001_0800_0604_0002, source_mac, source_ip, destination_mac,
                             destination_ip};

    wire [223:0] ip_body = {8'h45, 8'h00, ip_length, 16'h0000, 16'h4000, 8'h40, protocol,
                            ip_checksum, source_ip, destination_ip,
                            (kind == ECHO) ? {16'h0000, icmp_checksum, 32'd0}
                                           : {source_port, destination_port, udp_length, 16'h0000}};

    wire [335:0] header_image = {ethernet_header, arp ? arp_body : ip_body};

    // PAYLOAD FIFO
    reg  [7:0] payload_memory [0:31];
    reg  [4:0] payload_write, payload_read;
    reg  [5:0] payload_count;
    wire       payload_pop;


    // Pushes are registered once before the memory, to keep the source logic off its enables.
    reg       push_held;
    reg [7:0] byte_held;

    always @(posedge clk) begin
        byte_held <= payload_byte;
        if (push_held)
            payload_memory[payload_write] <= byte_held;
    end

    // FRAME SEQUENCE
    reg [10:0] index;
    reg [3:0]  count;

    reg [7:0]  stage_byte;
    reg        stage_enable, stage_crc, stage_sfd, stage_fcs, stage_last;
    reg [1:0]  stage_kind;

    reg  [5:0]  header_left;
    reg  [5:0]  header_slot;        // image byte fetched one cycle ahead, 41 first
    reg  [7:0]  header_byte;
    reg  [10:0] payload_left;

    reg  in_header, in_payload;      // phase of the byte that DATA sends next

    assign payload_pop = phase == DATA && in_payload;

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase            <= IDLE;
            kind             <= ARP;
            count            <= 4'd0;
            index            <= 11'd0;
            header_left      <= 6'd0;
            in_header        <= 1'b0;
            in_payload       <= 1'b0;
            header_slot      <= 6'd0;
            header_byte      <= 8'd0;
            payload_left     <= 11'd0;
            grant            <= 4'd0;
            destination_mac  <= 48'd0;
            source_mac       <= 48'd0;
            destination_ip   <= 32'd0;
            source_ip        <= 32'd0;
            source_port      <= 16'd0;
            destination_port <= 16'd0;
            icmp_checksum    <= 16'd0;
            protocol         <= 8'd0;
            payload_length   <= 11'd0;
            header_length    <= 6'd0;
            last_index       <= 11'd0;
            data_length      <= 11'd0;
            padded_length    <= 11'd0;
            ip_length        <= 16'd0;
            udp_length       <= 16'd0;
            payload_write    <= 5'd0;
            payload_read     <= 5'd0;
            payload_count    <= 6'd0;
            payload_ready    <= 1'b0;
            push_held        <= 1'b0;
            stage_byte       <= 8'd0;
            stage_enable     <= 1'b0;
            stage_crc        <= 1'b0;
            stage_sfd        <= 1'b0;
            stage_fcs        <= 1'b0;
            stage_last       <= 1'b0;
            stage_kind       <= ARP;
        end else begin
            grant        <= 4'd0;
            stage_byte   <= 8'd0;
            stage_enable <= 1'b0;
            stage_crc    <= 1'b0;
            stage_sfd    <= 1'b0;
            stage_fcs    <= 1'b0;
            stage_last   <= 1'b0;
            stage_kind   <= kind;

            payload_ready <= payload_count < 6'd12;
            push_held <= payload_push;
            if (push_held != payload_pop)
                payload_count <= push_held ? payload_count + 6'd1 : payload_count - 6'd1;
            if (push_held)
                payload_write <= payload_write + 5'd1;
            if (payload_pop)
                payload_read <= payload_read + 5'd1;

            case (phase)
                IDLE:
                    if (waiting) begin
                        phase         <= PREAMBLE;
                        count         <= 4'd0;
                        kind          <= winner;
                        grant         <= 4'b0001 << winner;
                        payload_length <= length_in;
                        protocol      <= (winner == ECHO) ? 8'd1 : 8'd17;
                        icmp_checksum <= echo_checksum;
                        payload_write <= 5'd0;
                        payload_read  <= 5'd0;
                        payload_count <= 6'd0;
                        case (winner)
                            ARP: begin
                                destination_mac <= arp_target_mac;
                                destination_ip  <= arp_target_ip;
                                source_mac      <= arp_own_mac;
                                source_ip       <= arp_own_ip;
                            end
                            RESPONSE: begin
                                destination_mac <= response_mac;
                                destination_ip  <= response_ip;
                                source_mac      <= response_own_mac;
                                source_ip       <= response_own_ip;
                            end
                            ECHO: begin
                                destination_mac <= echo_mac;
                                destination_ip  <= echo_ip;
                                source_mac      <= echo_own_mac;
                                source_ip       <= echo_own_ip;
                            end
                            default: begin
                                destination_mac <= readout_mac;
                                destination_ip  <= readout_ip;
                                source_mac      <= readout_own_mac;
                                source_ip       <= readout_own_ip;
                            end
                        endcase
                        source_port      <= (winner == READOUT) ? READOUT_SOURCE_PORT
                                                                : REGISTER_PORT;
                        destination_port <= (winner == READOUT) ? readout_port_taken
                                                                : response_port;
                    end

                // The lengths settle during the preamble, and the header checksum three cycles
                // after them.
                PREAMBLE: begin
                    case (count)
                        4'd0: begin
                            header_length <= (kind == ECHO) ? 6'd38 : 6'd42;
                            data_length   <= ((kind == ECHO) ? 11'd38 : 11'd42) + payload_length;
                            udp_length    <= {5'd0, payload_length} + 16'd8;
                        end
                        4'd1: begin
                            padded_length <= (data_length < 11'd60) ? 11'd60 : data_length;
                            ip_length     <= {5'd0, data_length} - 16'd14;
                        end
                        4'd2:
                            last_index <= padded_length - 11'd1;
                        default: ;
                    endcase
                    stage_enable <= 1'b1;
                    stage_byte   <= (count == 4'd7) ? 8'hD5 : 8'h55;
                    stage_sfd    <= count == 4'd7;
                    count        <= count + 4'd1;
                    if (count == 4'd7) begin
                        phase        <= DATA;
                        index        <= 11'd0;
                        header_left  <= header_length;
                        payload_left <= payload_length;
                        in_header    <= 1'b1;
                        in_payload   <= 1'b0;
                    end
                    header_byte <= header_image[335:328];
                    header_slot <= 6'd40;
                end

                DATA: begin
                    stage_enable <= 1'b1;
                    stage_crc    <= 1'b1;
                    if (in_header)
                        stage_byte <= header_byte;
                    else if (in_payload)
                        stage_byte <= payload_memory[payload_read];
                    index       <= index + 11'd1;
                    header_byte <= header_image[8 * header_slot +: 8];
                    header_slot <= header_slot - 6'd1;
                    if (in_header) begin
                        header_left <= header_left - 6'd1;
                        if (header_left == 6'd1) begin
                            in_header  <= 1'b0;
                            in_payload <= payload_left != 11'd0;
                        end
                    end else if (in_payload) begin
                        payload_left <= payload_left - 11'd1;
                        if (payload_left == 11'd1)
                            in_payload <= 1'b0;
                    end
                    if (index == last_index) begin
                        phase <= FCS;
                        count <= 4'd0;
                    end
                end

                FCS: begin
                    stage_enable <= 1'b1;
                    stage_fcs    <= 1'b1;
                    stage_last   <= count == 4'd3;
                    count        <= count + 4'd1;
                    if (count == 4'd3) begin
                        phase <= GAP;
                        count <= 4'd0;
                    end
                end

                // INTER-FRAME GAP
                default: begin
                    count <= count + 4'd1;
                    if (count == 4'd11)
                        phase <= IDLE;
                end
            endcase
        end

    // CRC AND OUTPUT
    reg  [31:0] crc;
    wire [31:0] crc_next;

    eth_crc32 fcs (.crc(crc), .data(stage_byte), .next(crc_next));

    always @(posedge clk or posedge rst)
        if (rst) begin
            crc       <= 32'hFFFFFFFF;
            tx_byte   <= 8'd0;
            tx_enable <= 1'b0;
            response_done <= 1'b0;
            readout_done  <= 1'b0;
        end else begin
            tx_enable <= stage_enable;
            tx_byte   <= stage_fcs ? ~crc[7:0] : stage_byte;
            response_done <= stage_last && stage_kind == RESPONSE;
            readout_done  <= stage_last && stage_kind == READOUT;
            if (stage_sfd)
                crc <= 32'hFFFFFFFF;
            else if (stage_crc)
                crc <= crc_next;
            else if (stage_fcs)
                crc <= {8'd0, crc[31:8]};
        end

endmodule
