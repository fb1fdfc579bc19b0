// Trigger type matching: type messages to own accepts by L1ID, timeouts and the types owed at an ECR.
module ttype_match (
    input  wire         clk,
    input  wire         rst,

    input  wire [15:0]  ttype_timeout,         // crossings
    input  wire         counter_clear,

    // event_scheduler
    input  wire         trigger_type_strobe,
    input  wire [7:0]   trigger_type_data,

    // accept_control, one cycle after its stage C
    input  wire         accept,                // every accept, own or not
    input  wire         push,                  // an own accept taken, with accept
    input  wire [5:0]   push_index,
    input  wire [23:0]  push_l1id,             // L1ID of the accept
    input  wire         ecr_taken,
    input  wire [23:0]  accepts_since_ecr,
    input  wire [6:0]   queue_write_pointer,

    // fragment builder
    input  wire [5:0]   build_index,
    output wire         build_type_ready,
    output wire [7:0]   build_type,
    output wire         build_type_timeout,

    output reg  [31:0]  ttype_late_count,
    output reg  [31:0]  ttype_spare_count,
    output reg  [31:0]  ttype_lost_count,
    output reg          late_or_spare_pulse
);

    // CROSSING TIME
    // One count every three cycles from reset. The accept and type strobes come at one
    // phase of every crossing, so a difference of two counts taken at that phase is exact
    // in crossings. Messages are handled one cycle after pushes, so they and the expiry
    // checks use the count of the cycle before, which is at the phase of the push.
    reg [1:0]  phase;
    reg [17:0] crossing;
    reg [17:0] crossing_previous;

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase             <= 2'd0;
            crossing          <= 18'd0;
            crossing_previous <= 18'd0;
        end else begin
            phase             <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            crossing_previous <= crossing;
            if (phase == 2'd2)
                crossing <= crossing + 18'd1;
        end

    // A deadline has passed when the count is ahead of it by less than half the range.
    // Every waiting deadline is checked at least once per crossing, long before the
    // difference could wrap.
    function passed;
        input [17:0] now;
        input [17:0] deadline;
        reg   [17:0] difference;
        begin
            difference = now - deadline;
            passed = difference != 18'd0 && !difference[17];
        end
    endfunction

    // MESSAGE DELAY
    // Six cycles, two more than the accept pipeline. The accept of the message's own
    // crossing is then in the queue one cycle before the message, when its checks are
    // registered.
    reg [5:0]  message_delay;
    reg [47:0] type_delay;

    always @(posedge clk or posedge rst)
        if (rst)
            message_delay <= 6'd0;
        else
            message_delay <= {message_delay[4:0], trigger_type_strobe};

    always @(posedge clk)
        type_delay <= {type_delay[39:0], trigger_type_data};

    wire       message      = message_delay[5];
    wire [7:0] message_type = type_delay[47:40];

    // ENTRIES
    // Indexed like the accept queue. The type pointer is the oldest entry whose type is not
    // settled: entries before it have their type or have expired. The builder takes an
    // entry only once it is settled, so the type pointer is never behind the build pointer,
    // and the accept queue, which is full at 64 entries from the build pointer, never
    // overwrites an entry that is not settled.
    reg [41:0] head_entry [0:63];            // {L1ID, deadline}
    reg [7:0]  type_value [0:63];
    reg [63:0] type_valid;
    reg [63:0] type_expired;
    reg [6:0]  type_pointer;
    reg [23:0] type_number;                  // type messages of this period
    reg [23:0] owed;                         // messages still due to the old period
    reg [17:0] owed_deadline;

    wire [17:0] push_deadline = crossing + {2'd0, ttype_timeout};

    always @(posedge clk)
        if (push)
            head_entry[push_index] <= {push_l1id, push_deadline};

    // OWN FLAGS
    // One bit per accept at its L1ID modulo 16,384 (one DP16KD in 16384 x 1 mode), set for
    // an own accept taken. It tells whether the accept of a type message that no entry
    // waits for was own, after that entry expired. The flag of L1ID i is overwritten by the
    // accept with L1ID i + 16,384, so it is used only while at most 16,384 accepts of the
    // period are at or after the message's number. The block is read at the message number
    // in every cycle and its output is registered once more in the fabric, so a flag is
    // seen two cycles after its read. Writes of the two cycles since the read are taken
    // from their own registers.
    localparam [23:0] OWN_WINDOW = 24'd16384;

    reg        own_flag [0:16383];
    reg        own_read, own_read_last;
    reg [13:0] read_address_1, read_address_2;
    reg        flag_write_1, flag_write_2;
    reg [13:0] flag_address_1, flag_address_2;
    reg        flag_value_1, flag_value_2;

    always @(posedge clk) begin
        if (accept)
            own_flag[push_l1id[13:0]] <= push;
        own_read      <= own_flag[type_number[13:0]];
        own_read_last <= own_read;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_address_1 <= 14'd0;
            read_address_2 <= 14'd0;
            flag_write_1   <= 1'b0;
            flag_write_2   <= 1'b0;
            flag_address_1 <= 14'd0;
            flag_address_2 <= 14'd0;
            flag_value_1   <= 1'b0;
            flag_value_2   <= 1'b0;
        end else begin
            read_address_1 <= type_number[13:0];
            read_address_2 <= read_address_1;
            flag_write_1   <= accept;
            flag_write_2   <= flag_write_1;
            flag_address_1 <= push_l1id[13:0];
            flag_address_2 <= flag_address_1;
            flag_value_1   <= push;
            flag_value_2   <= flag_value_1;
        end

    wire own_flag_now = flag_write_1 && flag_address_1 == read_address_2 ? flag_value_1 :
                        flag_write_2 && flag_address_2 == read_address_2 ? flag_value_2 :
                        own_read_last;

    // CHECKS
    // Registered one cycle before they are used. Messages, ECRs and accepts come at one
    // phase of the crossing and messages at least 12 crossings apart, so nothing that a
    // check reads changes between the two cycles: the expiry does not move the type pointer
    // in the cycle before a message. The entry pushed in a cycle is written at its end and
    // is left out until then. The own flag is read at least three cycles before the
    // message, after the accept pushed two cycles before it.
    wire [6:0]  settled_end = queue_write_pointer - {6'd0, push};
    wire [41:0] head        = head_entry[type_pointer[5:0]];
    wire [23:0] behind      = accepts_since_ecr - type_number;

    reg       head_present, head_match, head_late, spare, owed_expired, owed_live;
    wire      owed_due = !ecr_taken && passed(crossing_previous, owed_deadline);
    reg       own_before, in_window;
    reg [6:0] head_checked;                  // the type pointer the head checks were made for

    always @(posedge clk or posedge rst)
        if (rst) begin
            head_present <= 1'b0;
            head_match   <= 1'b0;
            head_late    <= 1'b0;
            spare        <= 1'b0;
            owed_expired <= 1'b0;
            owed_live    <= 1'b0;
            own_before   <= 1'b0;
            in_window    <= 1'b0;
            head_checked <= 7'd0;
        end else begin
            head_present <= type_pointer != settled_end;
            head_match   <= head[41:18] == type_number;
            head_late    <= passed(crossing_previous, head[17:0]);
            spare        <= type_number >= accepts_since_ecr;
            owed_expired <= owed_due;
            owed_live    <= owed != 24'd0 && !owed_due;
            own_before   <= own_flag_now;
            in_window    <= behind <= OWN_WINDOW;
            head_checked <= type_pointer;
        end

    // The head expires when its deadline has passed, except in the cycle before a message.
    wire expire = head_present && head_late && head_checked == type_pointer && !message_delay[4];

    assign build_type_ready   = type_valid[build_index] || type_expired[build_index];
    assign build_type         = type_value[build_index];
    assign build_type_timeout = !type_valid[build_index];

    // MATCHING
    // The write-off is checked at the crossing of the message, so a message one crossing
    // after the deadline already belongs to the new period. The owed count changes in the
    // cycle before a message only by a write-off, after which owed_live is low as well.
    // A numbered message goes to the head when the head has its number. Otherwise its
    // accept is older than the head: it was own and expired when its flag says so, and is
    // not known when more than 16,384 accepts of the period lie at or after it, and both
    // count as late.
    wire write_off  = owed != 24'd0 && owed_expired;
    wire take_owed  = message && owed_live;
    wire take_spare = message && !owed_live && spare;
    wire take_count = message && !owed_live && !spare;
    wire take_head  = take_count && head_present && head_match;
    wire take_old   = take_count && !(head_present && head_match) && (own_before || !in_window);
    wire deliver    = take_head && !head_late;
    wire take_late  = take_owed || (take_head && head_late) || take_old;

    always @(posedge clk)
        if (deliver)
            type_value[type_pointer[5:0]] <= message_type;

    always @(posedge clk or posedge rst)
        if (rst) begin
            type_pointer  <= 7'd0;
            type_valid    <= 64'd0;
            type_expired  <= 64'd0;
            type_number   <= 24'd0;
            owed          <= 24'd0;
            owed_deadline <= 18'd0;
        end else begin
            if (push) begin
                type_valid[push_index]   <= 1'b0;
                type_expired[push_index] <= 1'b0;
            end
            if (deliver)
                type_valid[type_pointer[5:0]] <= 1'b1;
            else if (take_head || expire)
                type_expired[type_pointer[5:0]] <= 1'b1;

            // An ECR and a type message are never in one cycle, since both are messages.
            if (ecr_taken) begin
                type_pointer  <= queue_write_pointer;
                type_number   <= 24'd0;
                owed          <= owed + behind;
                owed_deadline <= crossing + {2'd0, ttype_timeout};
            end else begin
                if (take_count)
                    type_number <= type_number + 24'd1;
                if (take_head || expire)
                    type_pointer <= type_pointer + 7'd1;

                if (take_owed)
                    owed <= owed - 24'd1;
                else if (write_off)
                    owed <= 24'd0;
            end
        end

`ifndef SYNTHESIS
    // A push lands on a settled entry.
    always @(posedge clk)
        if (!rst && push && queue_write_pointer - type_pointer > 7'd64) begin
            $display("ERROR: ttype_match: accept pushed over an entry whose type is not settled");
            $finish;
        end
`endif

    // COUNTERS
    always @(posedge clk or posedge rst)
        if (rst) begin
            ttype_late_count    <= 32'd0;
            ttype_spare_count   <= 32'd0;
            ttype_lost_count    <= 32'd0;
            late_or_spare_pulse <= 1'b0;
        end else begin
            late_or_spare_pulse <= take_late || take_spare;
            if (counter_clear) begin
                ttype_late_count  <= 32'd0;
                ttype_spare_count <= 32'd0;
                ttype_lost_count  <= 32'd0;
            end else begin
                if (take_late)
                    ttype_late_count <= ttype_late_count + 32'd1;
                if (take_spare)
                    ttype_spare_count <= ttype_spare_count + 32'd1;
                if (write_off && !ecr_taken)
                    ttype_lost_count <= ttype_lost_count + {8'd0, owed};
            end
        end

endmodule
