// Received frame handling: header checks, ARP and echo replies, hand-over of register requests.
module eth_receive (
    input  wire        clk,
    input  wire        rst,

    // RECEIVE BUFFER
    input  wire [12:0] written,
    output wire [11:0] read_address,
    input  wire [8:0]  read_data,
    output reg  [12:0] release_end,

    // BUFFER RESET
    input  wire        drain,               // stop at the next frame boundary
    output wire        stopped,

    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,

    // REQUEST EXECUTOR
    output reg         request_start,
    output reg  [31:0] request_header,
    output reg  [6:0]  request_commands,
    output reg  [11:0] request_address,
    output reg  [47:0] client_mac,
    output reg  [31:0] client_ip,
    output reg  [15:0] client_port,
    output reg  [47:0] own_mac,
    output reg  [31:0] own_ip,
    input  wire        request_busy,
    input  wire        response_pending,
    input  wire [11:0] request_read_address,

    // ARP REPLY
    output reg         arp_pending,
    output reg  [47:0] arp_target_mac,
    output reg  [31:0] arp_target_ip,
    output reg  [47:0] arp_own_mac,
    output reg  [31:0] arp_own_ip,
    input  wire        arp_grant,

    // ECHO REPLY
    output reg         echo_request,
    output reg  [47:0] echo_mac,
    output reg  [31:0] echo_ip,
    output reg  [15:0] echo_checksum,
    output reg  [10:0] echo_length,
    input  wire        echo_grant,
    input  wire        payload_ready,
    output reg         payload_push,
    output reg  [7:0]  payload_byte,

    // COUNTS
    output reg         count_rx_frame,
    output reg         count_rx_error,
    output reg         count_rx_drop,
    output reg         count_request_drop
);

    localparam [3:0] PARSE = 4'd0, TRAILER = 4'd1, FOLD = 4'd2, SUMS = 4'd3, CHECKS = 4'd4,
                     DECIDE = 4'd5, ARP_WAIT = 4'd6, ECHO_WAIT = 4'd7, ECHO_STREAM = 4'd8,
                     EXECUTE_WAIT = 4'd9, EXECUTE = 4'd10, FINISH = 4'd11, STOPPED = 4'd12;

    localparam [15:0] ARP_TYPE = 16'h0806;
    localparam [15:0] IPV4_TYPE = 16'h0800;
    localparam [15:0] REGISTER_PORT = 16'd50000;
    localparam [15:0] REQUEST_IDENTIFIER = 16'h4A46;

    reg [3:0] state;

    assign stopped = state == STOPPED;

    // READ PORT
    reg  [12:0] frame_start;
    reg  [12:0] parse_address;
    reg  [12:0] status_address;
    reg         trailer_issued;
    reg  [2:0]  read_pipe;          // reads issued one, two and three cycles ago
    reg  [12:0] address_pipe [0:2];
    reg  [10:0] echo_left;
    reg         available;          // at least one entry ahead of parse_address
    wire [12:0] backlog = written - parse_address;

    wire parse_read   = state == PARSE && available;
    wire trailer_read = state == TRAILER && !trailer_issued && read_pipe == 3'd0 && available;
    wire echo_read    = state == ECHO_STREAM && !echo_request && echo_left != 11'd0
                        && payload_ready;
    wire own_read     = parse_read || trailer_read || echo_read;

    assign read_address = (state == EXECUTE) ? request_read_address : parse_address[11:0];

    wire        entry_valid  = read_pipe[2];
    wire        entry_status = read_data[8];
    wire [7:0]  entry_byte   = read_data[7:0];

    // PARSE STATE
    reg [10:0] byte_index;
    reg        to_board, to_broadcast;
    reg [47:0] source_mac;
    reg [15:0] ethertype;
    reg        arp_fields_good, arp_target_good;
    reg        version_good, fragment_good, ip_target_good;
    reg [15:0] ip_length;
    reg [7:0]  protocol;
    reg [31:0] source_ip;
    reg [63:0] transport_words;     // bytes 34 to 41
    reg [31:0] header_word;         // bytes 42 to 45
    reg [19:0] ip_sum;
    reg [17:0] address_sum;
    reg [25:0] transport_sum;
    reg [3:0]  frame_status;        // refusal record, line, length, FCS
    reg [7:0]  refused;
    reg [15:0] transport_left;      // IP payload bytes still to sum

    wire        early     = byte_index[10:6] == 5'd0;
    wire [5:0]  position  = byte_index[5:0];
    wire [15:0] sum_value = byte_index[0] ? {8'd0, entry_byte} : {entry_byte, 8'd0};
    wire ip_window = early && (ethertype == IPV4_TYPE ? (position >= 6'd30 && position < 6'd34)
                                                      : (position >= 6'd38 && position < 6'd42));

    // The board addresses are shifted past the byte compare, so no byte select sits in the
    // compare path. Both reload at every frame start.
    reg  [47:0] mac_shift;
    reg  [31:0] ip_shift;
    wire [15:0] udp_length = transport_words[31:16];
    wire [15:0] udp_checksum = transport_words[15:0];

    function [7:0] arp_expected;    // bytes 14 to 21 of an Ethernet and IPv4 ARP request
        input [2:0] low_bits;       // of the byte position, 6 for byte 14
        case (low_bits)
            3'd7:    arp_expected = 8'h01;
            3'd0:    arp_expected = 8'h08;
            3'd2:    arp_expected = 8'h06;
            3'd3:    arp_expected = 8'h04;
            3'd5:    arp_expected = 8'h01;
            default: arp_expected = 8'h00;
        endcase
    endfunction

    // CHECKSUM FOLD
    reg  [16:0] ip_fold, udp_fold, icmp_fold, echo_fold;
    reg  [25:0] udp_total;          // settled during the trailer read

    always @(posedge clk)
        udp_total <= transport_sum + {8'd0, address_sum} + 26'd17 + {10'd0, udp_length};

    wire [15:0] ip_folded   = ip_fold[15:0] + {15'd0, ip_fold[16]};
    wire [15:0] udp_folded  = udp_fold[15:0] + {15'd0, udp_fold[16]};
    wire [15:0] icmp_folded = icmp_fold[15:0] + {15'd0, icmp_fold[16]};

    reg ip_sum_good, udp_sum_good, icmp_sum_good;

    // VERDICT
    // Every check is registered in the cycle before the decision.
    wire refusal_only = frame_status[3];
    wire status_good  = &frame_status[2:0];
    wire address_good = to_board || to_broadcast;

    reg  [15:0] request_bytes;      // settled during the trailer read

    always @(posedge clk)
        request_bytes <= udp_length - 16'd12;

    reg  length_good, udp_length_good;

    wire ip_header_good = ethertype == IPV4_TYPE && version_good && fragment_good
                          && ip_sum_good && ip_target_good && length_good;

    reg arp_take, udp_take, echo_take, request_good;

    wire frame_dropped = !refusal_only && status_good
                         && !(address_good && (arp_take || echo_take || udp_take));

    // DROP PULSES
    reg [11:0] drops_owed;
    reg [8:0]  drops_added;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state              <= STOPPED;
            frame_start        <= 13'd0;
            parse_address      <= 13'd0;
            status_address     <= 13'd0;
            release_end        <= 13'd0;
            trailer_issued     <= 1'b0;
            available          <= 1'b0;
            read_pipe          <= 3'd0;
            address_pipe[0]    <= 13'd0;
            address_pipe[1]    <= 13'd0;
            address_pipe[2]    <= 13'd0;
            echo_left          <= 11'd0;
            byte_index         <= 11'd0;
            to_board           <= 1'b1;
            to_broadcast       <= 1'b1;
            source_mac         <= 48'd0;
            ethertype          <= 16'd0;
            arp_fields_good    <= 1'b1;
            arp_target_good    <= 1'b1;
            version_good       <= 1'b1;
            fragment_good      <= 1'b1;
            ip_target_good     <= 1'b1;
            ip_length          <= 16'd0;
            protocol           <= 8'd0;
            source_ip          <= 32'd0;
            transport_words    <= 64'd0;
            header_word        <= 32'd0;
            ip_sum             <= 20'd0;
            address_sum        <= 18'd0;
            transport_sum      <= 26'd0;
            transport_left     <= 16'd0;
            mac_shift          <= 48'd0;
            ip_shift           <= 32'd0;
            frame_status       <= 4'd0;
            refused            <= 8'd0;
            ip_fold            <= 17'd0;
            udp_fold           <= 17'd0;
            icmp_fold          <= 17'd0;
            echo_fold          <= 17'd0;
            drops_owed         <= 12'd0;
            drops_added        <= 9'd0;
            arp_take           <= 1'b0;
            length_good        <= 1'b0;
            ip_sum_good        <= 1'b0;
            udp_sum_good       <= 1'b0;
            icmp_sum_good      <= 1'b0;
            udp_length_good    <= 1'b0;
            udp_take           <= 1'b0;
            echo_take          <= 1'b0;
            request_good       <= 1'b0;
            request_start      <= 1'b0;
            request_header     <= 32'd0;
            request_commands   <= 7'd0;
            request_address    <= 12'd0;
            client_mac         <= 48'd0;
            client_ip          <= 32'd0;
            client_port        <= 16'd0;
            own_mac            <= 48'd0;
            own_ip             <= 32'd0;
            arp_pending        <= 1'b0;
            arp_target_mac     <= 48'd0;
            arp_target_ip      <= 32'd0;
            arp_own_mac        <= 48'd0;
            arp_own_ip         <= 32'd0;
            echo_request       <= 1'b0;
            echo_mac           <= 48'd0;
            echo_ip            <= 32'd0;
            echo_checksum      <= 16'd0;
            echo_length        <= 11'd0;
            payload_push       <= 1'b0;
            payload_byte       <= 8'd0;
            count_rx_frame     <= 1'b0;
            count_rx_error     <= 1'b0;
            count_rx_drop      <= 1'b0;
            count_request_drop <= 1'b0;
        end else begin
            request_start      <= 1'b0;
            payload_push       <= 1'b0;
            count_rx_frame     <= 1'b0;
            count_rx_error     <= 1'b0;
            count_request_drop <= 1'b0;

            read_pipe       <= {read_pipe[1:0], own_read && state != EXECUTE};
            address_pipe[0] <= parse_address;
            address_pipe[1] <= address_pipe[0];
            address_pipe[2] <= address_pipe[1];
            if (own_read)
                parse_address <= parse_address + 13'd1;

            // The flag lags by a cycle, so it asks for one more entry after a read, and it is
            // cleared whenever parse_address jumps. The write pointer only grows, so the flag
            // is never late in the unsafe direction.
            available <= backlog >= (own_read ? 13'd2 : 13'd1);

            if (arp_grant)
                arp_pending <= 1'b0;
            if (echo_grant)
                echo_request <= 1'b0;

            // RX_DROP_COUNT PULSES
            // A cycle that adds refusals sends no pulse, which costs one cycle per frame.
            count_rx_drop <= drops_added == 9'd0 && drops_owed != 12'd0;
            drops_added   <= 9'd0;
            if (drops_added != 9'd0)
                drops_owed <= drops_owed + {3'd0, drops_added};
            else if (drops_owed != 12'd0)
                drops_owed <= drops_owed - 12'd1;

            case (state)
                // FIRST PASS
                // A drain abandons the frame. The parse registers need no care, because the
                // stop resets them.
                PARSE: begin
                    if (entry_valid && entry_status) begin
                        state          <= TRAILER;
                        frame_status   <= read_data[3:0];
                        status_address <= address_pipe[2];
                        parse_address  <= address_pipe[2] + 13'd1;
                        available      <= 1'b0;
                        trailer_issued <= 1'b0;
                    end else if (entry_valid) begin
                        if (byte_index != 11'h7FF)
                            byte_index <= byte_index + 11'd1;

                        // ETHERNET
                        if (early && position < 6'd6) begin
                            mac_shift <= {mac_shift[39:0], 8'd0};
                            if (entry_byte != mac_shift[47:40])
                                to_board <= 1'b0;
                            if (entry_byte != 8'hFF)
                                to_broadcast <= 1'b0;
                        end
                        if (early && position >= 6'd6 && position < 6'd12)
                            source_mac <= {source_mac[39:0], entry_byte};
                        if (early && (position == 6'd12 || position == 6'd13))
                            ethertype <= {ethertype[7:0], entry_byte};

                        // ARP
                        if (early && position >= 6'd14 && position < 6'd22
                            && entry_byte != arp_expected(position[2:0]))
                            arp_fields_good <= 1'b0;
                        if (ip_window) begin
                            ip_shift <= {ip_shift[23:0], 8'd0};
                            if (entry_byte != ip_shift[31:24]) begin
                                arp_target_good <= 1'b0;
                                ip_target_good  <= 1'b0;
                            end
                        end

                        // IPV4
                        if (early && position == 6'd14 && entry_byte != 8'h45)
                            version_good <= 1'b0;
                        if (early && (position == 6'd16 || position == 6'd17))
                            ip_length <= {ip_length[7:0], entry_byte};
                        if (early && ((position == 6'd20 && entry_byte[5:0] != 6'd0)
                                      || (position == 6'd21 && entry_byte != 8'd0)))
                            fragment_good <= 1'b0;
                        if (early && position == 6'd23)
                            protocol <= entry_byte;
                        if (early && (ethertype == IPV4_TYPE
                                      ? (position >= 6'd26 && position < 6'd30)
                                      : (position >= 6'd28 && position < 6'd32)))
                            source_ip <= {source_ip[23:0], entry_byte};

                        // TRANSPORT
                        if (early && position >= 6'd34 && position < 6'd42)
                            transport_words <= {transport_words[55:0], entry_byte};
                        if (early && position >= 6'd42 && position < 6'd46)
                            header_word <= {header_word[23:0], entry_byte};

                        // CHECKSUMS
                        // The transport sum covers the IP payload only, never the padding.
                        if (early && position >= 6'd14 && position < 6'd34)
                            ip_sum <= ip_sum + {4'd0, sum_value};
                        if (early && position >= 6'd26 && position < 6'd34)
                            address_sum <= address_sum + {2'd0, sum_value};
                        if (early && position == 6'd33)
                            transport_left <= (ip_length > 16'd20) ? ip_length - 16'd20 : 16'd0;
                        if (transport_left != 16'd0) begin
                            transport_left <= transport_left - 16'd1;
                            transport_sum  <= transport_sum + {10'd0, sum_value};
                        end
                    end
                    if (drain)
                        state <= STOPPED;
                end

                TRAILER:
                    if (trailer_read)
                        trailer_issued <= 1'b1;
                    else if (entry_valid && trailer_issued) begin
                        state   <= FOLD;
                        refused <= entry_byte;
                    end

                FOLD: begin
                    state           <= SUMS;
                    length_good     <= ip_length >= 16'd28
                                       && {5'd0, byte_index} >= ip_length + 16'd18;
                    udp_length_good <= udp_length == ip_length - 16'd20;
                    request_good    <= header_word[31:16] == REQUEST_IDENTIFIER
                                       && request_bytes[3:0] == 4'd0
                                       && request_bytes >= 16'd16 && request_bytes <= 16'd1024;
                    ip_fold   <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
                    udp_fold  <= {1'b0, udp_total[15:0]} + {7'd0, udp_total[25:16]};
                    icmp_fold <= {1'b0, transport_sum[15:0]} + {7'd0, transport_sum[25:16]};
                    echo_fold <= {1'b0, ~transport_words[47:32]} + 17'h0F7FF;
                end

                SUMS: begin
                    state         <= CHECKS;
                    ip_sum_good   <= ip_folded == 16'hFFFF;
                    udp_sum_good  <= udp_folded == 16'hFFFF;
                    icmp_sum_good <= icmp_folded == 16'hFFFF;
                end

                CHECKS: begin
                    state        <= DECIDE;
                    arp_take     <= ethertype == ARP_TYPE && arp_fields_good && arp_target_good
                                    && byte_index >= 11'd46;
                    udp_take     <= ip_header_good && protocol == 8'd17
                                    && transport_words[47:32] == REGISTER_PORT
                                    && udp_length_good
                                    && (udp_checksum == 16'd0 || udp_sum_good);
                    echo_take    <= ip_header_good && protocol == 8'd1
                                    && transport_words[63:48] == 16'h0800 && icmp_sum_good;
                end

                // VERDICT
                DECIDE: begin
                    drops_added <= {1'b0, refused} + {8'd0, frame_dropped};
                    own_mac <= mac_address;
                    own_ip  <= ip_address;
                    if (refusal_only)
                        state <= FINISH;
                    else if (!status_good) begin
                        state          <= FINISH;
                        count_rx_error <= 1'b1;
                    end else if (address_good && arp_take) begin
                        state          <= ARP_WAIT;
                        count_rx_frame <= 1'b1;
                    end else if (address_good && echo_take) begin
                        state          <= ECHO_WAIT;
                        count_rx_frame <= 1'b1;
                    end else if (address_good && udp_take) begin
                        state          <= request_good ? EXECUTE_WAIT : FINISH;
                        count_rx_frame <= 1'b1;
                        count_request_drop <= !request_good;
                    end else
                        state <= FINISH;
                end

                ARP_WAIT:
                    if (!arp_pending) begin
                        state          <= FINISH;
                        arp_pending    <= 1'b1;
                        arp_target_mac <= source_mac;
                        arp_target_ip  <= source_ip;
                        arp_own_mac    <= own_mac;
                        arp_own_ip     <= own_ip;
                    end

                // ECHO REPLY
                // The reply checksum is the request's, updated for type 8 becoming type 0.
                ECHO_WAIT:
                    if (!echo_request) begin
                        state         <= ECHO_STREAM;
                        echo_request  <= 1'b1;
                        echo_mac      <= source_mac;
                        echo_ip       <= source_ip;
                        echo_checksum <= ~(echo_fold[15:0] + {15'd0, echo_fold[16]});
                        echo_length   <= ip_length[10:0] - 11'd24;
                        echo_left     <= ip_length[10:0] - 11'd24;
                        parse_address <= frame_start + 13'd38;
                        available     <= 1'b0;
                    end

                ECHO_STREAM: begin
                    if (echo_read)
                        echo_left <= echo_left - 11'd1;
                    if (entry_valid) begin
                        payload_push <= 1'b1;
                        payload_byte <= entry_byte;
                    end
                    if (echo_left == 11'd0 && read_pipe == 3'd0 && !echo_request)
                        state <= FINISH;
                end

                EXECUTE_WAIT:
                    if (!request_busy && !response_pending) begin
                        state            <= EXECUTE;
                        request_start    <= 1'b1;
                        request_header   <= header_word;
                        request_commands <= request_bytes[10:4];
                        request_address  <= frame_start[11:0] + 12'd46;
                        client_mac       <= source_mac;
                        client_ip        <= source_ip;
                        client_port      <= transport_words[63:48];
                    end

                EXECUTE:
                    if (!request_busy && !request_start)
                        state <= FINISH;

                FINISH: begin
                    state         <= drain ? STOPPED : PARSE;
                    frame_start   <= status_address + 13'd2;
                    parse_address <= status_address + 13'd2;
                    release_end   <= status_address + 13'd2;
                    available     <= 1'b0;
                end

                // The buffer read side is reset while the frame handling stands here, so the
                // addresses restart with it. The write side is already held.
                default: begin
                    frame_start   <= 13'd0;
                    parse_address <= 13'd0;
                    release_end   <= 13'd0;
                    available     <= 1'b0;
                    if (!drain)
                        state <= PARSE;
                end
            endcase

            // NEW FRAME
            if (state == FINISH || state == STOPPED) begin
                byte_index      <= 11'd0;
                to_board        <= 1'b1;
                to_broadcast    <= 1'b1;
                arp_fields_good <= 1'b1;
                arp_target_good <= 1'b1;
                version_good    <= 1'b1;
                fragment_good   <= 1'b1;
                ip_target_good  <= 1'b1;
                ip_sum          <= 20'd0;
                address_sum     <= 18'd0;
                transport_sum   <= 26'd0;
                transport_left  <= 16'd0;
                mac_shift       <= mac_address;
                ip_shift        <= ip_address;
            end
        end

endmodule
