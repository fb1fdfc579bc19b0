// Configuration flash page read, page program, sector erase and identification.
module flash_controller (
    input  wire        clk,                  // eth, 125 MHz
    input  wire        rst,

    input  wire        command_write,        // FLASH_COMMAND written with 1 to 4 while idle
    input  wire [2:0]  command,
    input  wire [23:8] address,              // FLASH_ADDRESS, page part
    output wire        busy,
    output reg         refused,
    output reg         done,

    input  wire [5:0]  buffer_address,
    input  wire        buffer_write,
    input  wire [31:0] buffer_write_data,
    output wire [31:0] buffer_read_data,     // word at buffer_address two cycles earlier

    output reg         flash_cs_n,
    output reg         flash_mosi,
    input  wire        flash_miso
);

    localparam [2:0] COMMAND_READ     = 3'd1;
    localparam [2:0] COMMAND_PROGRAM  = 3'd2;
    localparam [2:0] COMMAND_ERASE    = 3'd3;
    localparam [2:0] COMMAND_IDENTIFY = 3'd4;

    localparam [7:0] OPCODE_WRITE_ENABLE = 8'h06;
    localparam [7:0] OPCODE_READ_STATUS  = 8'h05;
    localparam [7:0] OPCODE_READ         = 8'h03;
    localparam [7:0] OPCODE_PROGRAM      = 8'h02;
    localparam [7:0] OPCODE_ERASE        = 8'hD8;
    localparam [7:0] OPCODE_IDENTIFY     = 8'h9F;

    localparam [1:0] STAGE_ENABLE = 2'd0;
    localparam [1:0] STAGE_MAIN   = 2'd1;
    localparam [1:0] STAGE_POLL   = 2'd2;

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_GAP   = 2'd1;
    localparam [1:0] STATE_SHIFT = 2'd2;

    // The fallback image lies below 4 MB.
    wire protected_region = address[23:22] == 2'b00;

    // PAGE BUFFER
    reg  [5:0]  engine_address;
    reg         engine_write;
    reg  [31:0] engine_write_data;

    // The buffer RAM has no reset, so a word that was not written since the reset reads 0
    // through its written bit. The bit is looked up from a registered address, in step with
    // the first read register, and set one cycle after the write, which is before any read
    // of that word.
    reg  [63:0] written;
    reg  [5:0]  address_hold;
    reg         write_hold;
    reg         written_hold;
    wire [5:0]  word_address = busy ? engine_address : buffer_address;
    wire        write_enable = busy ? engine_write : buffer_write;
    wire [31:0] page_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            written      <= 64'd0;
            address_hold <= 6'd0;
            write_hold   <= 1'b0;
            written_hold <= 1'b0;
        end else begin
            address_hold <= word_address;
            write_hold   <= write_enable;
            if (write_hold)
                written[address_hold] <= 1'b1;
            written_hold <= written[address_hold];
        end

    // A word appears two cycles after its read address. The sequencer keeps the address of
    // a data word for a whole byte, 64 cycles, before the byte is loaded.
    flash_buffer page (
        .clk(clk),
        .write_enable(write_enable),
        .write_address(word_address),
        .write_data(busy ? engine_write_data : buffer_write_data),
        .read_address(word_address),
        .read_data(page_data)
    );

    assign buffer_read_data = written_hold ? page_data : 32'd0;

    // SEQUENCER
    reg [1:0]  state;
    reg [1:0]  stage;
    reg [2:0]  operation;
    reg [23:8] operation_address;
    reg [8:0]  byte_index;                   // byte of the present flash command
    reg [2:0]  tick;                         // eth cycle within one SPI clock
    reg [2:0]  bit_count;
    reg [7:0]  shift_out;
    reg [6:0]  shift_in;
    reg [23:0] word;
    reg        sck;
    reg        miso_sample;
    reg [28:0] timer;

    // The last word of a read is written in the cycle after the sequencer goes idle.
    assign busy = state != STATE_IDLE || engine_write;

    wire [8:0] last_index = stage == STAGE_ENABLE ? 9'd0 :
                            stage == STAGE_POLL   ? 9'd1 :
                            (operation == COMMAND_READ || operation == COMMAND_PROGRAM) ? 9'd259 : 9'd3;

    wire       command_end = byte_index == last_index;
    wire [7:0] byte_in     = {shift_in[6:0], miso_sample};
    wire [7:0] data_index  = byte_index[7:0] - 8'd4;
    wire [7:0] next_data   = byte_index[7:0] - 8'd3;

    // byte sent after the present one, data bytes from the buffer word addressed by next_data
    reg  [7:0] next_byte;
    wire [1:0] next_lane = next_data[1:0];

    // The data byte is registered from the buffer word, three cycles after its address and
    // long before it is loaded, so the buffer read does not reach the shift register.
    reg  [7:0] program_byte;

    always @(posedge clk)
        case (next_lane)
            2'd0:    program_byte <= buffer_read_data[31:24];
            2'd1:    program_byte <= buffer_read_data[23:16];
            2'd2:    program_byte <= buffer_read_data[15:8];
            default: program_byte <= buffer_read_data[7:0];
        endcase

    always @(*) begin
        next_byte = 8'h00;
        case (stage)
            STAGE_MAIN:
                case (byte_index)
                    9'd0:    next_byte = operation_address[23:16];
                    9'd1:    next_byte = operation == COMMAND_ERASE ? 8'h00 : operation_address[15:8];
                    9'd2:    next_byte = 8'h00;
                    default:
                        if (operation == COMMAND_PROGRAM)
                            next_byte = program_byte;
                endcase
            default:
                next_byte = 8'h00;
        endcase
    end

    reg [7:0] first_byte;

    always @(*)
        case (stage)
            STAGE_ENABLE: first_byte = OPCODE_WRITE_ENABLE;
            STAGE_POLL:   first_byte = OPCODE_READ_STATUS;
            default:
                case (operation)
                    COMMAND_READ:    first_byte = OPCODE_READ;
                    COMMAND_PROGRAM: first_byte = OPCODE_PROGRAM;
                    COMMAND_ERASE:   first_byte = OPCODE_ERASE;
                    default:         first_byte = OPCODE_IDENTIFY;
                endcase
        endcase

    always @(posedge clk or posedge rst)
        if (rst) begin
            state             <= STATE_IDLE;
            stage             <= STAGE_MAIN;
            operation         <= COMMAND_READ;
            operation_address <= 16'd0;
            byte_index        <= 9'd0;
            tick              <= 3'd0;
            bit_count         <= 3'd0;
            shift_out         <= 8'd0;
            shift_in          <= 7'd0;
            word              <= 24'd0;
            sck               <= 1'b0;
            miso_sample       <= 1'b0;
            timer             <= 29'd0;
            refused           <= 1'b0;
            done              <= 1'b0;
            engine_address    <= 6'd0;
            engine_write      <= 1'b0;
            engine_write_data <= 32'd0;
            flash_cs_n        <= 1'b1;
            flash_mosi        <= 1'b0;
        end else begin
            miso_sample  <= flash_miso;
            engine_write <= 1'b0;
            if (state != STATE_IDLE)
                timer <= timer + 29'd1;

            case (state)
                // START OR REFUSE
                STATE_IDLE:
                    if (command_write) begin
                        done <= 1'b0;
                        if ((command == COMMAND_PROGRAM || command == COMMAND_ERASE) && protected_region) begin
                            refused <= 1'b1;
                        end else begin
                            refused           <= 1'b0;
                            operation         <= command;
                            operation_address <= address;
                            stage             <= (command == COMMAND_PROGRAM || command == COMMAND_ERASE) ?
                                                 STAGE_ENABLE : STAGE_MAIN;
                            timer             <= 29'd0;
                            tick              <= 3'd0;
                            state             <= STATE_GAP;
                        end
                    end

                // DESELECT BETWEEN COMMANDS
                STATE_GAP: begin
                    tick <= tick + 3'd1;
                    if (tick == 3'd7) begin
                        flash_cs_n <= 1'b0;
                        flash_mosi <= first_byte[7];
                        shift_out  <= {first_byte[6:0], 1'b0};
                        byte_index <= 9'd0;
                        bit_count  <= 3'd0;
                        state      <= STATE_SHIFT;
                    end
                end

                // SHIFT ONE BIT PER SPI CLOCK
                default: begin
                    tick <= tick + 3'd1;
                    if (tick == 3'd3)
                        sck <= 1'b1;
                    if (tick == 3'd7) begin
                        sck       <= 1'b0;
                        shift_in  <= byte_in[6:0];
                        bit_count <= bit_count + 3'd1;
                        if (bit_count != 3'd7) begin
                            flash_mosi <= shift_out[7];
                            shift_out  <= {shift_out[6:0], 1'b0};
                        end else begin
                            // RECEIVED BYTE
                            word <= {word[15:0], byte_in};
                            if (stage == STAGE_MAIN && operation == COMMAND_READ && byte_index >= 9'd4 &&
                                data_index[1:0] == 2'd3) begin
                                engine_write      <= 1'b1;
                                engine_write_data <= {word, byte_in};
                            end
                            if (stage == STAGE_MAIN && operation == COMMAND_IDENTIFY && command_end) begin
                                engine_write      <= 1'b1;
                                engine_write_data <= {word[15:0], byte_in, 8'h00};
                            end

                            // NEXT BYTE OR END OF COMMAND
                            if (!command_end) begin
                                byte_index <= byte_index + 9'd1;
                                flash_mosi <= next_byte[7];
                                shift_out  <= {next_byte[6:0], 1'b0};
                            end else begin
                                flash_cs_n <= 1'b1;
                                flash_mosi <= 1'b0;
                                tick       <= 3'd0;
                                case (stage)
                                    STAGE_ENABLE: begin
                                        stage <= STAGE_MAIN;
                                        state <= STATE_GAP;
                                    end
                                    STAGE_MAIN:
                                        if (operation == COMMAND_PROGRAM || operation == COMMAND_ERASE) begin
                                            stage <= STAGE_POLL;
                                            state <= STATE_GAP;
                                        end else begin
                                            done  <= 1'b1;
                                            state <= STATE_IDLE;
                                        end
                                    default:
                                        // A flash that stays busy past the timeout ends the
                                        // command without the done bit.
                                        if (!byte_in[0]) begin
                                            done  <= 1'b1;
                                            state <= STATE_IDLE;
                                        end else if (&timer) begin
                                            state <= STATE_IDLE;
                                        end else begin
                                            state <= STATE_GAP;
                                        end
                                endcase
                            end
                        end
                    end
                end
            endcase

            // engine buffer address: the word being filled on a read, the next word sent on a program
            if (operation == COMMAND_IDENTIFY)
                engine_address <= 6'd0;
            else if (operation == COMMAND_READ)
                engine_address <= data_index[7:2];
            else
                engine_address <= next_data[7:2];
        end

    // SPI CLOCK PIN
    USRMCLK spi_clock (.USRMCLKI(sck), .USRMCLKTS(1'b0));

endmodule
