// Jet record on the ten transmit lanes and the two forwarded clocks.
module jet_output (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   tx_eclk,                 // output group 0 (lanes 0 to 4), group 1

    input  wire [6:0]   event_tick,
    input  wire         frame_valid,
    input  wire [11:0]  event_bcn,
    input  wire [1:0]   event_sequence,
    input  wire         busy_level,

    input  wire [19:0]  row_good,
    input  wire         seed_overflow,

    input  wire         jets_ready,
    input  wire [11:0]  jet_valid,
    input  wire [179:0] jet_sum,
    input  wire [11:0]  jet_saturated,
    input  wire [59:0]  jet_eta,
    input  wire [59:0]  jet_phi,
    input  wire [9:0]   uncovered_count,
    input  wire         uncovered_sum_load,
    input  wire [17:0]  uncovered_sum_next,

    output wire [9:0]   tx_data,
    output wire [1:0]   tx_clk,
    output wire [39:0]  record_tick,             // lane word, also to the event ring
    output wire         record_tick_valid,
    output wire [13:0]  density,
    output wire [19:0]  event_row_good,
    output wire [9:0]   event_uncovered_count,
    output wire         event_seed_overflow
);

    wire [39:0] lane_word;

    jet_record record (
        .clk(clk),
        .rst(rst),
        .event_tick(event_tick),
        .frame_valid(frame_valid),
        .event_bcn(event_bcn),
        .event_sequence(event_sequence),
        .busy_level(busy_level),
        .row_good(row_good),
        .seed_overflow(seed_overflow),
        .jets_ready(jets_ready),
        .jet_valid(jet_valid),
        .jet_sum(jet_sum),
        .jet_saturated(jet_saturated),
        .jet_eta(jet_eta),
        .jet_phi(jet_phi),
        .uncovered_count(uncovered_count),
        .uncovered_sum_load(uncovered_sum_load),
        .uncovered_sum_next(uncovered_sum_next),
        .lane_word(lane_word),
        .lane_word_record(record_tick_valid),
        .density(density),
        .event_row_good(event_row_good),
        .event_uncovered_count(event_uncovered_count),
        .event_seed_overflow(event_seed_overflow)
    );

    assign record_tick = lane_word;

    // LANES
    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : lanes
            ODDRX2F serializer (
                .D0(lane_word[4*lane + 3]), .D1(lane_word[4*lane + 2]),
                .D2(lane_word[4*lane + 1]), .D3(lane_word[4*lane]),
                .ECLK(tx_eclk[lane / 5]), .SCLK(clk), .RST(1'b0), .Q(tx_data[lane])
            );
        end
        for (lane = 0; lane < 2; lane = lane + 1) begin : clocks
            ODDRX2F forwarder (
                .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
                .ECLK(tx_eclk[lane]), .SCLK(clk), .RST(1'b0), .Q(tx_clk[lane])
            );
        end
    endgenerate

endmodule
