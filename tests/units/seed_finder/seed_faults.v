// Seed finder with one fault at its ports, for checking that the testbench fails.
module seed_finder (
    input  wire         clk,
    input  wire         rst,

    input  wire [6:0]   event_tick,
    input  wire         frame_valid,

    input  wire [159:0] column_et,
    input  wire         column_valid,
    input  wire [4:0]   column_phi,
    input  wire [19:0]  row_late_fail,
    input  wire [11:0]  seed_threshold,

    output wire [11:0]  seed_valid,
    output wire [59:0]  seed_eta,
    output wire [59:0]  seed_phi,
    output wire         seed_overflow,
    output wire         seeds_ready
);

    wire [11:0] core_valid;
    wire [59:0] core_eta;
    wire [59:0] core_phi;
    wire        core_overflow;
    wire        core_ready;
    reg         column_seen;

    always @(posedge clk)
        column_seen <= column_valid;

`ifdef FAULT_BACK_TO_BACK
    // the second of two columns in consecutive cycles is lost
    wire        core_column_valid = column_valid & ~column_seen;
`else
    wire        core_column_valid = column_valid;
`endif

`ifdef FAULT_NO_VERDICT
    wire [19:0] core_late_fail = 20'd0;
`elsif FAULT_VERDICT_LATE
    // the drop sees the verdict one cycle late, the previous event's in cycle 81
    reg  [19:0] late_fail_delayed;
    always @(posedge clk)
        late_fail_delayed <= row_late_fail;
    wire [19:0] core_late_fail = late_fail_delayed;
`elsif FAULT_LATE_ROW_SHIFTED
    // every late-failed row reaches the drop one row higher
    wire [19:0] core_late_fail = {row_late_fail[18:0], 1'b0};
`else
    wire [19:0] core_late_fail = row_late_fail;
`endif

    seed_finder_core core (
        .clk            (clk),
        .rst            (rst),
        .event_tick     (event_tick),
        .frame_valid    (frame_valid),
        .column_et      (column_et),
        .column_valid   (core_column_valid),
        .column_phi     (column_phi),
        .row_late_fail  (core_late_fail),
        .seed_threshold (seed_threshold),
        .seed_valid     (core_valid),
        .seed_eta       (core_eta),
        .seed_phi       (core_phi),
        .seed_overflow  (core_overflow),
        .seeds_ready    (core_ready)
    );

`ifdef FAULT_SEEDS_LATE
    reg [11:0] late_valid;
    reg [59:0] late_eta;
    reg [59:0] late_phi;
    reg        late_overflow;
    reg        late_ready;

    always @(posedge clk) begin
        late_valid    <= core_valid;
        late_eta      <= core_eta;
        late_phi      <= core_phi;
        late_overflow <= core_overflow;
        late_ready    <= core_ready;
    end

    assign seed_valid    = late_valid;
    assign seed_eta      = late_eta;
    assign seed_phi      = late_phi;
    assign seed_overflow = late_overflow;
    assign seeds_ready   = late_ready;
`elsif FAULT_HOLD_THROUGH_RESET
    // the seeds are kept in registers that a reset does not clear
    reg [11:0] held_valid = 12'd0;
    reg [59:0] held_eta   = 60'd0;
    reg [59:0] held_phi   = 60'd0;
    reg        held_overflow = 1'b0;

    always @(posedge clk)
        if (core_ready) begin
            held_valid    <= core_valid;
            held_eta      <= core_eta;
            held_phi      <= core_phi;
            held_overflow <= core_overflow;
        end

    assign seed_valid    = core_ready ? core_valid : held_valid;
    assign seed_eta      = core_ready ? core_eta : held_eta;
    assign seed_phi      = core_ready ? core_phi : held_phi;
    assign seed_overflow = core_ready ? core_overflow : held_overflow;
    assign seeds_ready   = core_ready;
`else
    assign seed_valid    = core_valid;
    assign seed_eta      = core_eta;
    assign seed_phi      = core_phi;
    assign seed_overflow = core_overflow;
    assign seeds_ready   = core_ready;
`endif

endmodule
