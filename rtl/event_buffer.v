// Event buffer: sixteen accepted events as copied from the ring, read by the fragment builder.
module event_buffer (
    input  wire         clk,

    // copy write, in step with the ring read two cycles earlier
    input  wire         copy_write,
    input  wire [3:0]   copy_slot,
    input  wire [6:0]   copy_word,
    input  wire [80:0]  copy_frame_data,
    input  wire [71:0]  copy_record_data,

    // builder read, data two cycles after the address
    input  wire         read_frame,
    input  wire         read_record,
    input  wire [3:0]   read_slot,
    input  wire [6:0]   read_frame_word,
    input  wire [3:0]   read_record_word,
    output wire [80:0]  frame_data,
    output wire [71:0]  record_data,
    output wire [15:0]  frame_groups           // pair indices with a word, of read_slot
);

    // PAIR INDICES WITH A WORD
    // The copy notes for every pair index whether a good row holds a non-zero tower, so
    // the builder reads only those groups in zero-suppressed mode. Word 0 brings the
    // event entry with row_good, the pairs follow in words 4 to 67, four words each. The
    // nibble tests are registered once, off the path from the ring's output, and the last
    // pair is complete well before word 71 writes the slot's flags.
    reg [19:0] copy_row_good;
    reg [19:0] nibble_hit;
    reg        hit_valid;
    reg [5:0]  hit_word;
    reg        group_hit;
    reg [15:0] copy_groups;
    reg [15:0] slot_groups [0:15];
    integer    link;

    always @(posedge clk) begin
        for (link = 0; link < 20; link = link + 1)
            nibble_hit[link] <= copy_frame_data[4*link +: 4] != 4'd0;
        hit_valid <= copy_write && copy_word >= 7'd4 && copy_word < 7'd68;
        hit_word  <= copy_word[5:0] - 6'd4;
    end

    wire pair_hit = (hit_word[1:0] != 2'd0 && group_hit) || (nibble_hit & copy_row_good) != 20'd0;

    always @(posedge clk) begin
        if (copy_write && copy_word == 7'd0)
            copy_row_good <= copy_record_data[59:40];
        if (hit_valid) begin
            group_hit <= pair_hit;
            if (hit_word[1:0] == 2'd3)
                copy_groups[hit_word[5:2]] <= pair_hit;
        end
        if (copy_write && copy_word == 7'd71)
            slot_groups[copy_slot] <= copy_groups;
    end

    assign frame_groups = slot_groups[read_slot];

    // MEMORIES
    wire record_write = copy_write && copy_word[6:4] == 3'd0;

    genvar block;
    generate
        for (block = 0; block < 9; block = block + 1) begin : frame_blocks
            event_ring_ram #(.WIDTH(9)) ram (
                .write_clk    (clk),
                .write_enable (copy_write),
                .write_address({copy_slot, copy_word}),
                .write_data   (copy_frame_data[9*block +: 9]),
                .read_clk     (clk),
                .read_enable  (read_frame),
                .read_address ({read_slot, read_frame_word}),
                .read_data    (frame_data[9*block +: 9])
            );
        end

        for (block = 0; block < 2; block = block + 1) begin : record_blocks
            event_ring_ram #(.WIDTH(36)) ram (
                .write_clk    (clk),
                .write_enable (record_write),
                .write_address({2'b00, copy_slot, 1'b0, copy_word[3:0]}),
                .write_data   (copy_record_data[36*block +: 36]),
                .read_clk     (clk),
                .read_enable  (read_record),
                .read_address ({2'b00, read_slot, 1'b0, read_record_word}),
                .read_data    (record_data[36*block +: 36])
            );
        end
    endgenerate

endmodule
