// Readout sender: one UDP datagram per fragment of the fragment FIFO.
module eth_readout (
    input  wire        clk,
    input  wire        rst,

    input  wire [11:0] frag_level,
    output wire        frag_read,
    input  wire [31:0] frag_data,
    output reg         frag_sending,
    input  wire        frag_flush,

    input  wire [15:0] readout_port,

    output reg         tx_request,
    output reg  [10:0] tx_length,       // UDP payload bytes
    input  wire        tx_grant,
    input  wire        tx_done,
    input  wire        payload_ready,
    output wire        payload_push,
    output wire [7:0]  payload_byte,

    output reg         count_datagram_sent
);

    localparam [2:0] IDLE = 3'd0, LENGTH = 3'd1, PUBLISH = 3'd2, GRANT = 3'd3, STREAM = 3'd4,
                     FINISH = 3'd5, FLUSH = 3'd6;

    // The whole fragment is published within 351 proc cycles (2.9 us) of its length word. A
    // wait of 4096 eth cycles (32.8 us) means that the write side was reset before it
    // finished, so the fragment is given up and the read side is left to its reset.
    localparam [12:0] PUBLISH_LIMIT = 13'd4095;

    reg [2:0]  state;
    reg [31:0] datagram_number;
    reg [11:0] words;              // fragment words of this datagram
    reg [11:0] requested;
    reg [12:0] timer;
    reg        length_read;
    reg [1:0]  read_pipe;          // frag_read two and one cycles ago
    reg        port_was_zero;

    // WORD QUEUE
    reg  [31:0] queue [0:3];
    reg  [1:0]  queue_write, queue_read;
    reg  [2:0]  queue_count;
    wire [2:0]  in_flight = {2'd0, read_pipe[0]} + {2'd0, read_pipe[1]};
    wire        word_read = state == STREAM && requested != words && queue_count + in_flight < 3'd3;
    wire        word_valid = read_pipe[1] && state == STREAM;

    assign frag_read = word_read || length_read;

    // SERIALIZER
    reg  [31:0] shift;
    reg  [1:0]  byte_count;
    reg         shift_valid;
    reg  [11:0] words_left;        // words still to load into the shift register
    wire        byte_go = state == STREAM && shift_valid && payload_ready;
    wire        word_end = byte_go && byte_count == 2'd3;
    wire        reload = word_end && queue_count != 3'd0;

    assign payload_push = byte_go;
    assign payload_byte = shift[31:24];

    always @(posedge clk)
        if (word_valid)
            queue[queue_write] <= frag_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state               <= IDLE;
            datagram_number     <= 32'd0;
            words               <= 12'd0;
            requested           <= 12'd0;
            timer               <= 13'd0;
            length_read         <= 1'b0;
            read_pipe           <= 2'd0;
            port_was_zero       <= 1'b1;
            queue_write         <= 2'd0;
            queue_read          <= 2'd0;
            queue_count         <= 3'd0;
            shift               <= 32'd0;
            byte_count          <= 2'd0;
            shift_valid         <= 1'b0;
            words_left          <= 12'd0;
            frag_sending        <= 1'b0;
            tx_request          <= 1'b0;
            tx_length           <= 11'd0;
            count_datagram_sent <= 1'b0;
        end else begin
            length_read         <= 1'b0;
            count_datagram_sent <= 1'b0;
            read_pipe           <= {read_pipe[0], frag_read};
            port_was_zero       <= readout_port == 16'd0;

            // QUEUE
            if (word_valid)
                queue_write <= queue_write + 2'd1;
            if (reload)
                queue_read <= queue_read + 2'd1;
            if (word_valid != reload)
                queue_count <= word_valid ? queue_count + 3'd1 : queue_count - 3'd1;
            if (word_read)
                requested <= requested + 12'd1;

            // BYTES
            if (byte_go) begin
                byte_count <= byte_count + 2'd1;
                shift      <= {shift[23:0], 8'd0};
                if (word_end) begin
                    shift_valid <= reload;
                    if (reload) begin
                        shift      <= queue[queue_read];
                        words_left <= words_left - 12'd1;
                    end
                end
            end else if (state == STREAM && !shift_valid && queue_count != 3'd0
                         && words_left != 12'd0) begin
                shift       <= queue[queue_read];
                shift_valid <= 1'b1;
                queue_read  <= queue_read + 2'd1;
                queue_count <= queue_count - 3'd1 + (word_valid ? 3'd1 : 3'd0);
                words_left  <= words_left - 12'd1;
            end

            case (state)
                IDLE:
                    if (readout_port != 16'd0 && frag_level != 12'd0) begin
                        state        <= LENGTH;
                        length_read  <= 1'b1;
                        frag_sending <= 1'b1;
                        timer        <= 13'd0;
                    end

                // LENGTH WORD
                // The level is compared from three cycles after the length word arrives, once
                // the registered level has taken the read.
                LENGTH: begin
                    timer <= timer + 13'd1;
                    if (read_pipe[1])
                        words <= frag_data[11:0];
                    if (timer == 13'd5) begin
                        state <= PUBLISH;
                        timer <= 13'd0;
                    end
                    if (frag_flush) begin
                        state        <= FLUSH;
                        frag_sending <= 1'b0;
                    end
                end

                PUBLISH:
                    if (frag_flush) begin
                        state        <= FLUSH;
                        frag_sending <= 1'b0;
                    end else if (frag_level < words) begin
                        timer <= timer + 13'd1;
                        if (timer == PUBLISH_LIMIT) begin
                            state        <= FLUSH;
                            frag_sending <= 1'b0;
                        end
                    end else if (readout_port != 16'd0) begin
                        state      <= GRANT;
                        tx_request <= 1'b1;
                        tx_length  <= {words[8:0], 2'b00} + 11'd4;
                    end

                // The transmitter decides a cycle ahead of its grant and leaves out a request whose
                // port is 0. A request is therefore withdrawn only with the port 0 in this cycle
                // and the one before, and no grant in this cycle.
                GRANT:
                    if (frag_flush && readout_port == 16'd0 && port_was_zero && !tx_grant) begin
                        state        <= FLUSH;
                        frag_sending <= 1'b0;
                        tx_request   <= 1'b0;
                    end else if (tx_grant) begin
                        state       <= STREAM;
                        tx_request  <= 1'b0;
                        requested   <= 12'd0;
                        queue_write <= 2'd0;
                        queue_read  <= 2'd0;
                        queue_count <= 3'd0;
                        shift       <= datagram_number;
                        shift_valid <= 1'b1;
                        byte_count  <= 2'd0;
                        words_left  <= words;
                    end

                STREAM:
                    if (word_end && words_left == 12'd0)
                        state <= FINISH;

                FINISH:
                    if (tx_done) begin
                        state               <= IDLE;
                        frag_sending        <= 1'b0;
                        count_datagram_sent <= 1'b1;
                        datagram_number     <= datagram_number + 32'd1;
                    end

                // A given-up fragment waits for the read side reset to empty the FIFO.
                default:
                    if (frag_level == 12'd0)
                        state <= IDLE;
            endcase
        end

endmodule
