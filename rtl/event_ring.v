// Event ring: the link words and the record of every event, sixteen events deep.
module event_ring (
    input  wire         clk,
    input  wire         rst,

    input  wire [6:0]   event_tick,
    input  wire         frame_valid,
    input  wire [3:0]   event_slot,            // event number modulo 16, counts at tick 0

    // frame words, cycles 9 to 80
    input  wire [79:0]  link_word,
    input  wire         link_word_valid,

    // record, cycles 108 to 117
    input  wire [39:0]  record_tick,
    input  wire         record_tick_valid,
    input  wire [19:0]  event_row_good,
    input  wire [9:0]   event_uncovered_count,
    input  wire         event_seed_overflow,

    // copy read, data two cycles after the address
    input  wire         copy_read,
    input  wire [3:0]   copy_slot,
    input  wire [6:0]   copy_word,
    output wire [80:0]  copy_frame_data,
    output wire [71:0]  copy_record_data
);

    // SCHEDULE
    // An event is live when the frame was valid at its tick 0, which leaves out the frame
    // that aligned the schedule. The frame words run into the next event, and the record
    // is written during the next event, so both take the slot latched at tick 9.
    reg       live;
    reg       frame_live, record_live;
    reg [3:0] frame_slot, record_slot;
    reg [6:0] frame_index;
    reg       frame_running;

    always @(posedge clk or posedge rst)
        if (rst) begin
            live          <= 1'b0;
            frame_live    <= 1'b0;
            record_live   <= 1'b0;
            frame_slot    <= 4'd0;
            record_slot   <= 4'd0;
            frame_index   <= 7'd0;
            frame_running <= 1'b0;
        end else begin
            if (event_tick == 7'd71)
                live <= frame_valid;

            if (event_tick == 7'd8) begin
                frame_live  <= live;
                frame_slot  <= event_slot;
                record_live <= frame_live;
                record_slot <= frame_slot;
            end

            if (event_tick == 7'd8)
                frame_running <= live;
            else if (frame_index == 7'd71)
                frame_running <= 1'b0;

            frame_index <= (event_tick == 7'd8) ? 7'd0 : frame_index + {6'd0, frame_running};
        end

    // FRAME WORD WRITE
    // A missing word is already zero in link_word, so the write takes every cycle of the
    // frame and needs no check of link_word_valid.
    reg        frame_write;
    reg [10:0] frame_address;
    reg [80:0] frame_data;

    always @(posedge clk or posedge rst)
        if (rst)
            frame_write <= 1'b0;
        else
            frame_write <= frame_running && frame_live;

    always @(posedge clk) begin
        frame_address <= {frame_slot, frame_index};
        frame_data    <= {1'b0, link_word_valid ? link_word : 80'd0};
    end

    // RECORD WRITE
    // Tick 0 carries the event entry in its upper bits.
    reg        record_write;
    reg [3:0]  record_index;
    reg [10:0] record_address;
    reg [71:0] record_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            record_index <= 4'd0;
            record_write <= 1'b0;
        end else begin
            record_index <= record_tick_valid ? record_index + 4'd1 : 4'd0;
            record_write <= record_tick_valid && record_live;
        end

    always @(posedge clk) begin
        record_address <= {2'b00, record_slot, 1'b0, record_index};
        record_data    <= (record_index == 4'd0)
                          ? {1'b0, event_seed_overflow, event_uncovered_count, event_row_good, record_tick}
                          : {32'd0, record_tick};
    end

    // MEMORIES
    genvar block;
    generate
        for (block = 0; block < 9; block = block + 1) begin : frame_blocks
            event_ring_ram #(.WIDTH(9)) ram (
                .write_clk    (clk),
                .write_enable (frame_write),
                .write_address(frame_address),
                .write_data   (frame_data[9*block +: 9]),
                .read_clk     (clk),
                .read_enable  (copy_read),
                .read_address ({copy_slot, copy_word}),
                .read_data    (copy_frame_data[9*block +: 9])
            );
        end

        for (block = 0; block < 2; block = block + 1) begin : record_blocks
            event_ring_ram #(.WIDTH(36)) ram (
                .write_clk    (clk),
                .write_enable (record_write),
                .write_address(record_address),
                .write_data   (record_data[36*block +: 36]),
                .read_clk     (clk),
                .read_enable  (copy_read),
                .read_address ({2'b00, copy_slot, 1'b0, copy_word[3:0]}),
                .read_data    (copy_record_data[36*block +: 36])
            );
        end
    endgenerate

endmodule
