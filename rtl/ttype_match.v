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
    input  wire         push,
    input  wire [5:0]   push_index,
    input  wire [23:0]  push_l1id,
    input  wire         ecr_taken,
    input  wire [23:0]  accepts_since_ecr,
    input  wire [6:0]   queue_write_pointer,
    output reg  [6:0]   type_pointer,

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
    // Indexed like the accept queue. The head and the expiry walk each read their own copy.
    reg [41:0] head_entry [0:63];            // {L1ID, deadline}
    reg [17:0] walk_deadline [0:63];
    reg [7:0]  type_value [0:63];
    reg [63:0] type_valid;
    reg [63:0] type_expired;

    wire [17:0] push_deadline = crossing + {2'd0, ttype_timeout};

    always @(posedge clk)
        if (push) begin
            head_entry[push_index]    <= {push_l1id, push_deadline};
            walk_deadline[push_index] <= push_deadline;
        end

    // CHECKS
    // Registered one cycle before they are used. Messages, ECRs and accepts come at one
    // phase of the crossing, so nothing that a check reads changes between the two
    // cycles, except the walk pointer, which is compared with the pointer the check was
    // made for. The walk reads its deadline one cycle before the check. The entry pushed
    // in a cycle is written at its end and is left out until then.
    reg  [23:0] type_number;                 // type messages of this period
    reg  [23:0] owed;                        // messages still due to the old period
    reg  [17:0] owed_deadline;
    reg  [6:0]  walk_pointer;

    wire [6:0]  settled_end = queue_write_pointer - {6'd0, push};
    wire [41:0] head        = head_entry[type_pointer[5:0]];
    reg  [17:0] walk_time;
    reg  [6:0]  walk_read;
    reg         walk_live;                   // the entry read was written before the read
    wire [6:0]  walk_offset = walk_pointer - type_pointer;
    wire [6:0]  end_offset  = settled_end - type_pointer;

    reg       head_present, head_match, head_late, spare, walk_ready, owed_expired;
    reg [6:0] walk_tested;

    always @(posedge clk or posedge rst)
        if (rst) begin
            head_present <= 1'b0;
            head_match   <= 1'b0;
            head_late    <= 1'b0;
            spare        <= 1'b0;
            walk_ready   <= 1'b0;
            walk_tested  <= 7'd0;
            owed_expired <= 1'b0;
        end else begin
            head_present <= type_pointer != settled_end;
            head_match   <= head[41:18] == type_number;
            head_late    <= type_expired[type_pointer[5:0]] || passed(crossing_previous, head[17:0]);
            spare        <= type_number >= accepts_since_ecr;
            walk_ready   <= walk_live && passed(crossing_previous, walk_time);
            walk_tested  <= walk_read;
            owed_expired <= !ecr_taken && passed(crossing_previous, owed_deadline);
        end

    always @(posedge clk) begin
        walk_time <= walk_deadline[walk_pointer[5:0]];
        walk_read <= walk_pointer;
        walk_live <= walk_offset < end_offset;
    end

    wire walk_due = walk_ready && walk_tested == walk_pointer;

    assign build_type_ready   = type_valid[build_index] || type_expired[build_index];
    assign build_type         = type_value[build_index];
    assign build_type_timeout = !type_valid[build_index];

    // MATCHING
    // The write-off is checked at the crossing of the message, so a message one crossing
    // after the deadline already belongs to the new period.
    wire write_off  = owed != 24'd0 && owed_expired;
    wire owed_live  = owed != 24'd0 && !owed_expired;
    wire take_owed  = message && owed_live;
    wire take_spare = message && !owed_live && spare;
    wire take_count = message && !owed_live && !spare;
    wire take_own   = take_count && head_present && head_match;
    wire deliver    = take_own && !head_late;

    always @(posedge clk)
        if (deliver)
            type_value[type_pointer[5:0]] <= message_type;

    always @(posedge clk or posedge rst)
        if (rst) begin
            type_pointer  <= 7'd0;
            walk_pointer  <= 7'd0;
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
            if (walk_due)
                type_expired[walk_pointer[5:0]] <= 1'b1;

            // An ECR and a type message are never in one cycle, since both are messages.
            if (ecr_taken) begin
                type_pointer  <= queue_write_pointer;
                walk_pointer  <= queue_write_pointer;
                type_number   <= 24'd0;
                owed          <= owed + (accepts_since_ecr - type_number);
                owed_deadline <= crossing + {2'd0, ttype_timeout};
            end else begin
                if (take_count)
                    type_number <= type_number + 24'd1;
                if (take_own)
                    type_pointer <= type_pointer + 7'd1;

                if (take_own && walk_pointer == type_pointer)
                    walk_pointer <= walk_pointer + 7'd1;
                else if (walk_due)
                    walk_pointer <= walk_pointer + 7'd1;

                if (take_owed)
                    owed <= owed - 24'd1;
                else if (write_off)
                    owed <= 24'd0;
            end
        end

    // COUNTERS
    always @(posedge clk or posedge rst)
        if (rst) begin
            ttype_late_count    <= 32'd0;
            ttype_spare_count   <= 32'd0;
            ttype_lost_count    <= 32'd0;
            late_or_spare_pulse <= 1'b0;
        end else begin
            late_or_spare_pulse <= take_owed || take_spare || (take_own && head_late);
            if (counter_clear) begin
                ttype_late_count  <= 32'd0;
                ttype_spare_count <= 32'd0;
                ttype_lost_count  <= 32'd0;
            end else begin
                if (take_owed || (take_own && head_late))
                    ttype_late_count <= ttype_late_count + 32'd1;
                if (take_spare)
                    ttype_spare_count <= ttype_spare_count + 32'd1;
                if (write_off && !ecr_taken)
                    ttype_lost_count <= ttype_lost_count + {8'd0, owed};
            end
        end

endmodule
