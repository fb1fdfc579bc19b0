// Fragment FIFO from the builder in proc to the readout sender in eth, with a stepped published pointer.
module fragment_fifo (
    // WRITE SIDE (proc)
    input  wire         clk,
    input  wire         rst,
    input  wire         write_enable,
    input  wire [8:0]   write_offset,          // from the fragment's length word
    input  wire [31:0]  write_data,
    input  wire         commit,
    input  wire [8:0]   commit_words,          // length word included
    input  wire         abort,                 // drop the words written since the last commit
    output wire         write_ready,
    output reg  [11:0]  write_space,           // offsets below this fit
    output reg  [11:0]  fifo_words,            // W, every word written less the read pointer
    output wire         write_reset,           // write side in reset, for BUSY
    output reg          lost_pulse,            // committed fragments lost in an eth reset

    // READ SIDE (eth)
    input  wire         clk_eth,
    input  wire         rst_eth,
    output wire [11:0]  frag_level,
    input  wire         frag_read,
    output wire [31:0]  frag_data,
    input  wire         frag_sending,
    output wire         frag_flush,            // read side waiting for its reset
    output wire         fragment_fifo_reset    // STATUS bit 13
);

    function [11:0] to_gray;
        input [11:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // every bit from its own XOR tree, not a chain through the higher bits
    function [11:0] from_gray;
        input [11:0] code;
        integer bit_index;
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
            from_gray[bit_index] = ^(code >> bit_index);
    endfunction

    // RESETS
    // A proc or eth reset puts the write side in reset at once. The write side leaves reset
    // only once it sees the read side in reset, and the read side leaves after it sees the
    // write side out, so the write side is always released first. After a proc reset the
    // read side enters reset only when the datagram on the wire has ended.
    // Each reset register has a twin with the same inputs for use as data, so that no
    // net is both an asynchronous reset and a data input.
    wire eth_reset_seen;
    wire write_reset_eth;
    wire write_reset_cause = rst | eth_reset_seen;
    reg  write_rst, write_held;
    reg  read_rst, read_held;

    (* async_reg = "true" *) reg fragment_read_reset_meta;
    (* async_reg = "true" *) reg fragment_read_reset_sync;

    reset_sync #(.STAGES(2)) eth_reset_in_proc (.clk(clk), .arst(rst_eth), .rst(eth_reset_seen));

    always @(posedge clk) begin
        fragment_read_reset_meta <= read_held;
        fragment_read_reset_sync <= fragment_read_reset_meta;
    end

    always @(posedge clk or posedge write_reset_cause)
        if (write_reset_cause) begin
            write_rst  <= 1'b1;
            write_held <= 1'b1;
        end else if (fragment_read_reset_sync) begin
            write_rst  <= 1'b0;
            write_held <= 1'b0;
        end

    reset_sync #(.STAGES(2)) write_reset_in_eth (.clk(clk_eth), .arst(write_rst), .rst(write_reset_eth));

    wire read_reset_next = read_held ? write_reset_eth : write_reset_eth && !frag_sending;

    always @(posedge clk_eth or posedge rst_eth)
        if (rst_eth) begin
            read_rst  <= 1'b1;
            read_held <= 1'b1;
        end else begin
            read_rst  <= read_reset_next;
            read_held <= read_reset_next;
        end

    assign write_ready         = !write_held;
    assign write_reset         = write_held;
    assign fragment_fifo_reset = read_held || write_reset_eth;

    // WRITE POINTERS
    reg  [11:0] base;                         // committed end, where the next length word goes
    reg  [8:0]  written;                      // words of the open fragment
    reg  [11:0] read_sync_binary;
    reg  [11:0] published;

    // write_space already counts a commit of this cycle
    wire [11:0] base_next = commit ? base + {3'd0, commit_words} : base;

    (* async_reg = "true" *) reg [11:0] fragment_read_gray_meta;
    (* async_reg = "true" *) reg [11:0] fragment_read_gray_sync;
    reg [11:0] fragment_write_gray;
    reg [11:0] read_gray;

    always @(posedge clk or posedge write_rst)
        if (write_rst) begin
            written                 <= 9'd0;
            fragment_read_gray_meta <= 12'd0;
            fragment_read_gray_sync <= 12'd0;
            read_sync_binary        <= 12'd0;
            write_space             <= 12'd0;
            fifo_words              <= 12'd0;
        end else begin
            fragment_read_gray_meta <= read_gray;
            fragment_read_gray_sync <= fragment_read_gray_meta;
            read_sync_binary        <= from_gray(fragment_read_gray_sync);

            if (commit || abort)
                written <= 9'd0;
            else if (write_enable)
                written <= written + 9'd1;

            write_space <= 12'd2048 - (base_next - read_sync_binary);
            fifo_words  <= base - read_sync_binary + {3'd0, written};
        end

    // COMMITTED END AND PUBLISHED POINTER
    // The published pointer steps one word per cycle toward the committed end, so its Gray
    // code changes in one bit per cycle. A reset clears both only once the read side is in
    // reset. Until then they keep their values and the published pointer goes on stepping,
    // so a datagram under way always finds its whole fragment published, and eth sees the
    // pointer move forward only.
    wire write_clear = write_held && fragment_read_reset_sync;

    always @(posedge clk)
        if (write_clear)
            base <= 12'd0;
        else if (commit)
            base <= base_next;

    always @(posedge clk)
        if (write_clear) begin
            published           <= 12'd0;
            fragment_write_gray <= 12'd0;
        end else if (published != base) begin
            published           <= published + 12'd1;
            fragment_write_gray <= to_gray(published + 12'd1);
        end

    // MEMORY WRITE
    reg        ram_write;
    reg [10:0] ram_write_address;
    reg [31:0] ram_write_data;

    always @(posedge clk) begin
        ram_write         <= write_enable && !write_held;
        ram_write_address <= base[10:0] + {2'd0, write_offset};
        ram_write_data    <= write_data;
    end

    // READ SIDE
    reg  [11:0] read_pointer;
    reg  [11:0] write_binary;
    reg  [1:0]  block_delay [0:1];

    (* async_reg = "true" *) reg [11:0] fragment_write_gray_meta;
    (* async_reg = "true" *) reg [11:0] fragment_write_gray_sync;

    reg  [11:0] level;
    reg  [11:0] level_limit;        // the smaller of the words left and the level
    reg         in_fragment;

    // While the read side waits for the end of a datagram, the level shows only the words
    // left in the fragment being sent, so that the sender starts no other one. It shows 0
    // once the sender has left the datagram.
    wire        read_waiting = write_reset_eth && !read_held;
    wire [11:0] fragment_level = (in_fragment && frag_sending) ? level_limit : 12'd0;

    // frag_read arrives late from the sender, so every sum below is formed for both of its
    // values from registers alone and selected by it last.
    wire [11:0] read_plus = read_pointer + 12'd1;
    wire [11:0] level_kept = write_binary - read_pointer;
    wire [11:0] level_read = write_binary - read_plus;

    assign frag_level = read_held ? 12'd0 : read_waiting ? fragment_level : level;
    assign frag_flush = read_waiting;

    always @(posedge clk_eth or posedge read_rst)
        if (read_rst) begin
            read_pointer             <= 12'd0;
            read_gray                <= 12'd0;
            fragment_write_gray_meta <= 12'd0;
            fragment_write_gray_sync <= 12'd0;
            write_binary             <= 12'd0;
            level                    <= 12'd0;
        end else begin
            fragment_write_gray_meta <= fragment_write_gray;
            fragment_write_gray_sync <= fragment_write_gray_meta;
            write_binary             <= from_gray(fragment_write_gray_sync);
            if (frag_read) begin
                read_pointer         <= read_plus;
                read_gray            <= to_gray(read_plus);
            end
            level                    <= frag_read ? level_read : level_kept;
        end

    // CURRENT FRAGMENT
    // The first read after a reset or after the end of a fragment is a length word. Its
    // value arrives two cycles later and is registered before the end is formed.
    reg        length_due;
    reg [3:0]  length_delay;
    reg [11:0] length_position;
    reg [11:0] length_value;
    reg [11:0] fragment_end;

    wire        end_kept = read_pointer == fragment_end;
    wire        end_read = read_plus == fragment_end;
    wire [11:0] remaining_kept = fragment_end - read_pointer;
    wire [11:0] remaining_read = fragment_end - read_plus;
    wire [11:0] limit_kept = remaining_kept < level_kept ? remaining_kept : level_kept;
    wire [11:0] limit_read = remaining_read < level_read ? remaining_read : level_read;

    always @(posedge clk_eth or posedge read_rst)
        if (read_rst) begin
            length_due      <= 1'b1;
            length_delay    <= 4'd0;
            length_position <= 12'd0;
            length_value    <= 12'd0;
            fragment_end    <= 12'd0;
            in_fragment     <= 1'b0;
            level_limit     <= 12'd0;
        end else begin
            length_delay <= {length_delay[2:0], frag_read && length_due};
            if (frag_read && length_due) begin
                length_due      <= 1'b0;
                length_position <= read_plus;
            end

            if (length_delay[1])
                length_value <= frag_data[11:0];
            if (length_delay[2])
                fragment_end <= length_position + length_value;

            if (length_delay[3])
                in_fragment <= 1'b1;
            else if (in_fragment && (frag_read ? end_read : end_kept)) begin
                in_fragment <= 1'b0;
                length_due  <= 1'b1;
            end

            level_limit <= frag_read ? limit_read : limit_kept;
        end

    always @(posedge clk_eth) begin
        block_delay[0] <= read_pointer[10:9];
        block_delay[1] <= block_delay[0];
    end

    // MEMORY
    // Four blocks of 512 x 36, the block chosen by the top two address bits. The read
    // word is picked two cycles after its address, behind the output registers.
    wire [35:0] block_data [0:3];

    genvar block;
    generate
        for (block = 0; block < 4; block = block + 1) begin : blocks
            event_ring_ram #(.WIDTH(36)) ram (
                .write_clk    (clk),
                .write_enable (ram_write && ram_write_address[10:9] == block),
                .write_address({2'b00, ram_write_address[8:0]}),
                .write_data   ({4'd0, ram_write_data}),
                .read_clk     (clk_eth),
                .read_enable  (frag_read),
                .read_address ({2'b00, read_pointer[8:0]}),
                .read_data    (block_data[block])
            );
        end
    endgenerate

    wire [35:0] selected = block_data[block_delay[1]];
    wire [3:0]  unused_padding = selected[35:32];

    assign frag_data = selected[31:0];

    // LOST FRAGMENTS
    // The pulse waits for the release of the write side, because the status path to eth is
    // held while eth is in reset.
    reg holding;
    reg eth_reset_last;
    reg lost_pending;

    always @(posedge clk or posedge rst)
        if (rst) begin
            holding        <= 1'b0;
            eth_reset_last <= 1'b0;
            lost_pending   <= 1'b0;
            lost_pulse     <= 1'b0;
        end else begin
            holding        <= !write_held && base != read_sync_binary;
            eth_reset_last <= eth_reset_seen;
            lost_pulse     <= lost_pending && !write_held;
            if (eth_reset_seen && !eth_reset_last && holding)
                lost_pending <= 1'b1;
            else if (!write_held)
                lost_pending <= 1'b0;
        end

endmodule
