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
    output wire [71:0]  record_data
);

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
