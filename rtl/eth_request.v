// Register request executor: sequence check, commands over the register bus, response buffer.
module eth_request (
    input  wire        clk,
    input  wire        rst,

    // REQUEST
    input  wire        start,
    input  wire [31:0] header_word,
    input  wire [6:0]  command_count,       // 1 to 64
    input  wire [11:0] command_address,     // buffer entry of the first command byte
    input  wire [47:0] client_mac,
    input  wire [31:0] client_ip,
    input  wire [15:0] client_port,
    input  wire [47:0] own_mac,             // addresses the request was sent to
    input  wire [31:0] own_ip,
    output wire        busy,
    output reg         response_pending,
    output reg         count_request_drop,

    // RECEIVE BUFFER
    output reg  [11:0] read_address,
    input  wire [7:0]  read_data,

    // REGISTER BUS
    output reg         reg_request,
    output reg  [7:0]  reg_opcode,
    output reg  [31:0] reg_address,
    output reg  [31:0] reg_mask,
    output reg  [31:0] reg_write_data,
    output reg         reg_last,
    input  wire        reg_done,
    input  wire [7:0]  reg_status,
    input  wire [31:0] reg_read_data,

    // RESPONSE FRAME
    output wire        tx_request,
    output reg  [47:0] tx_mac,
    output reg  [31:0] tx_ip,
    output reg  [15:0] tx_port,
    output reg  [47:0] tx_own_mac,
    output reg  [31:0] tx_own_ip,
    output wire [10:0] tx_length,
    input  wire        tx_grant,
    input  wire        tx_done,
    input  wire        payload_ready,
    output wire        payload_push,
    output wire [7:0]  payload_byte
);

    localparam [2:0] IDLE = 3'd0, START = 3'd1, CHECK = 3'd2, FETCH = 3'd3, BUS = 3'd4,
                     DATA_WORD = 3'd5;

    reg [2:0]  state;
    reg [31:0] header;
    reg [6:0]  commands;
    reg [6:0]  command;
    reg [15:0] last_sequence;
    reg        first_request;

    wire [15:0] distance = header[15:0] - last_sequence;
    reg         runs;

    assign busy = state != IDLE;

    // COMMAND FETCH
    reg [3:0] issued, received;
    reg       fetching;
    reg [2:0] read_pipe;

    wire read_enable = state == FETCH && fetching;

    // RESPONSE MEMORY
    reg        memory_write;
    reg [7:0]  write_word;
    reg [31:0] memory_data;
    reg [31:0] read_value;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state              <= IDLE;
            header             <= 32'd0;
            commands           <= 7'd0;
            command            <= 7'd0;
            last_sequence      <= 16'd0;
            first_request      <= 1'b1;
            runs               <= 1'b0;
            response_pending   <= 1'b0;
            count_request_drop <= 1'b0;
            issued             <= 4'd0;
            received           <= 4'd0;
            fetching           <= 1'b0;
            read_pipe          <= 3'd0;
            read_address       <= 12'd0;
            reg_request        <= 1'b0;
            reg_opcode         <= 8'd0;
            reg_address        <= 32'd0;
            reg_mask           <= 32'd0;
            reg_write_data     <= 32'd0;
            reg_last           <= 1'b0;
            read_value         <= 32'd0;
            memory_write       <= 1'b0;
            write_word         <= 8'd0;
            memory_data        <= 32'd0;
            tx_mac             <= 48'd0;
            tx_ip              <= 32'd0;
            tx_port            <= 16'd0;
            tx_own_mac         <= 48'd0;
            tx_own_ip          <= 32'd0;
        end else begin
            count_request_drop <= 1'b0;
            memory_write       <= 1'b0;
            read_pipe          <= {read_pipe[1:0], read_enable};

            if (tx_done)
                response_pending <= 1'b0;

            case (state)
                IDLE:
                    if (start) begin
                        state        <= START;
                        header       <= header_word;
                        commands     <= command_count;
                        read_address <= command_address;
                        tx_mac       <= client_mac;
                        tx_ip        <= client_ip;
                        tx_port      <= client_port;
                        tx_own_mac   <= own_mac;
                        tx_own_ip    <= own_ip;
                    end

                // SEQUENCE CHECK
                // Made here, just before the request runs, against the request that ran last.
                START: begin
                    state <= CHECK;
                    runs  <= first_request || (distance != 16'd0 && distance <= 16'd32768);
                end

                CHECK:
                    if (runs) begin
                        state         <= FETCH;
                        last_sequence <= header[15:0];
                        first_request <= 1'b0;
                        command       <= 7'd0;
                        issued        <= 4'd0;
                        received      <= 4'd0;
                        fetching      <= 1'b1;
                        memory_write  <= 1'b1;
                        write_word    <= 8'd0;
                        memory_data   <= header;
                    end else begin
                        state              <= IDLE;
                        count_request_drop <= 1'b1;
                    end

                FETCH: begin
                    if (fetching) begin
                        read_address <= read_address + 12'd1;
                        issued       <= issued + 4'd1;
                        if (issued == 4'd15)
                            fetching <= 1'b0;
                    end
                    if (read_pipe[2]) begin
                        received <= received + 4'd1;
                        case (received[3:2])
                            2'd0: if (received[1:0] == 2'd0) reg_opcode <= read_data;
                            2'd1: reg_address    <= {reg_address[23:0], read_data};
                            2'd2: reg_mask       <= {reg_mask[23:0], read_data};
                            default: reg_write_data <= {reg_write_data[23:0], read_data};
                        endcase
                        if (received == 4'd15) begin
                            state       <= BUS;
                            reg_request <= 1'b1;
                            reg_last    <= command == commands - 7'd1;
                        end
                    end
                end

                BUS:
                    if (reg_done) begin
                        state        <= DATA_WORD;
                        reg_request  <= 1'b0;
                        reg_last     <= 1'b0;
                        read_value   <= (reg_status == 8'd0) ? reg_read_data : 32'd0;
                        memory_write <= 1'b1;
                        write_word   <= {command, 1'b0} + 8'd1;
                        memory_data  <= {reg_opcode, 16'd0, reg_status};
                    end

                default: begin
                    memory_write <= 1'b1;
                    write_word   <= write_word + 8'd1;
                    memory_data  <= read_value;
                    command      <= command + 7'd1;
                    issued       <= 4'd0;
                    received     <= 4'd0;
                    if (command == commands - 7'd1) begin
                        state            <= IDLE;
                        response_pending <= 1'b1;
                    end else begin
                        state    <= FETCH;
                        fetching <= 1'b1;
                    end
                end
            endcase
        end

    // RESPONSE SOURCE
    // Words leave most significant byte first. The memory output for word k + 1 is ready
    // long before the last byte of word k has gone.
    reg        sending;
    reg        loading;
    reg        ordered;            // frame requested and not yet granted
    reg [7:0]  next_word;
    reg [7:0]  words_left;
    wire [31:0] memory_out;
    reg [31:0] shift;
    reg [1:0]  byte_count;

    wire byte_go  = sending && payload_ready;
    wire word_end = byte_go && byte_count == 2'd3;

    assign tx_request   = ordered;
    assign tx_length    = {1'b0, commands, 3'd0} + 11'd4;
    assign payload_push = byte_go;
    assign payload_byte = shift[31:24];

    // The memory output follows next_word two cycles late.
    eth_ram #(.WIDE(1), .DATA_BITS(32)) response_memory (
        .write_clk    (clk),
        .write_enable (memory_write),
        .write_address({1'b0, write_word}),
        .write_data   (memory_data),
        .read_clk     (clk),
        .read_address ({1'b0, next_word}),
        .read_data    (memory_out)
    );

    always @(posedge clk or posedge rst)
        if (rst) begin
            sending    <= 1'b0;
            loading    <= 1'b0;
            ordered    <= 1'b0;
            next_word  <= 8'd0;
            words_left <= 8'd0;
            shift      <= 32'd0;
            byte_count <= 2'd0;
        end else begin
            if (state == DATA_WORD && command == commands - 7'd1)
                ordered <= 1'b1;

            // The memory shows word 0 while idle, so the first word can load one cycle after
            // the grant.
            if (tx_grant) begin
                ordered    <= 1'b0;
                loading    <= 1'b1;
                words_left <= {commands, 1'b0};
            end

            if (loading) begin
                loading    <= 1'b0;
                sending    <= 1'b1;
                shift      <= memory_out;
                byte_count <= 2'd0;
                next_word  <= 8'd1;
            end

            if (byte_go) begin
                byte_count <= byte_count + 2'd1;
                shift      <= {shift[23:0], 8'd0};
                if (word_end) begin
                    if (words_left == 8'd0) begin
                        sending   <= 1'b0;
                        next_word <= 8'd0;
                    end else begin
                        shift      <= memory_out;
                        next_word  <= next_word + 8'd1;
                        words_left <= words_left - 8'd1;
                    end
                end
            end
        end

endmodule
