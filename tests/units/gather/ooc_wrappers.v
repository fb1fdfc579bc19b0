// Register rings for the out-of-context runs, so every port path is timed register to register.

// One store bank with its proc-side request and capture registers.
module store_bank_ooc (
    input  wire         clk,
    input  wire         read_clk,
    input  wire         rst,
    input  wire         write_enable,
    input  wire [1:0]   write_row,
    input  wire [2:0]   write_chunk,
    input  wire [35:0]  write_data,
    input  wire         read_slot,
    input  wire         read_whole,
    input  wire [15:0]  read_plan,
    output reg  [287:0] data_first,
    output reg  [287:0] data_second
);

    reg          write_enable_in;
    reg  [1:0]   write_row_in;
    reg  [2:0]   write_chunk_in;
    reg  [35:0]  write_data_in;
    reg          read_slot_in;
    reg          read_whole_in;
    reg  [15:0]  read_plan_in;
    wire [287:0] bank_first;
    wire [287:0] bank_second;

    always @(posedge clk) begin
        write_enable_in <= write_enable;
        write_row_in    <= write_row;
        write_chunk_in  <= write_chunk;
        write_data_in   <= write_data;
        read_slot_in    <= read_slot;
        read_whole_in   <= read_whole;
        read_plan_in    <= read_plan;
        data_first      <= bank_first;
        data_second     <= bank_second;
    end

    store_bank bank (
        .clk          (clk),
        .read_clk     (read_clk),
        .rst          (rst),
        .write_enable (write_enable_in),
        .write_row    (write_row_in),
        .write_chunk  (write_chunk_in),
        .write_data   (write_data_in),
        .read_slot    (read_slot_in),
        .read_whole   (read_whole_in),
        .read_plan    (read_plan_in),
        .data_first   (bank_first),
        .data_second  (bank_second)
    );

endmodule

// The gather with the tower store, inputs and results registered on the proc clock. The
// uncovered sum is registered as the record unit's multiplier input register would take it.
module gather_ooc (
    input  wire          clk,
    input  wire          read_clk,
    input  wire          rst,
    input  wire [159:0]  column_et,
    input  wire          column_valid,
    input  wire [4:0]    column_phi,
    input  wire [19:0]   row_good,
    input  wire          seeds_ready,
    input  wire [11:0]   seed_valid,
    input  wire [59:0]   seed_eta,
    input  wire [59:0]   seed_phi,
    output reg           jets_ready,
    output reg  [11:0]   jet_valid,
    output reg  [179:0]  jet_sum,
    output reg  [11:0]   jet_saturated,
    output reg  [59:0]   jet_eta,
    output reg  [59:0]   jet_phi,
    output reg           count_ready,
    output reg  [9:0]    uncovered_count,
    output reg  [17:0]   uncovered_sum
);

    reg  [159:0] column_et_in;
    reg          column_valid_in;
    reg  [4:0]   column_phi_in;
    reg  [19:0]  row_good_in;
    reg          seeds_ready_in;
    reg  [11:0]  seed_valid_in;
    reg  [59:0]  seed_eta_in;
    reg  [59:0]  seed_phi_in;
    wire         jets_ready_out;
    wire [11:0]  jet_valid_out;
    wire [179:0] jet_sum_out;
    wire [11:0]  jet_saturated_out;
    wire [59:0]  jet_eta_out;
    wire [59:0]  jet_phi_out;
    wire         count_ready_out;
    wire [9:0]   uncovered_count_out;
    wire         uncovered_sum_load;
    wire [17:0]  uncovered_sum_next;

    always @(posedge clk) begin
        column_et_in    <= column_et;
        column_valid_in <= column_valid;
        column_phi_in   <= column_phi;
        row_good_in     <= row_good;
        seeds_ready_in  <= seeds_ready;
        seed_valid_in   <= seed_valid;
        seed_eta_in     <= seed_eta;
        seed_phi_in     <= seed_phi;
        jets_ready      <= jets_ready_out;
        jet_valid       <= jet_valid_out;
        jet_sum         <= jet_sum_out;
        jet_saturated   <= jet_saturated_out;
        jet_eta         <= jet_eta_out;
        jet_phi         <= jet_phi_out;
        count_ready     <= count_ready_out;
        uncovered_count <= uncovered_count_out;
        if (uncovered_sum_load)
            uncovered_sum <= uncovered_sum_next;
    end

    gather unit (
        .clk                (clk),
        .read_clk           (read_clk),
        .rst                (rst),
        .column_et          (column_et_in),
        .column_valid       (column_valid_in),
        .column_phi         (column_phi_in),
        .row_good           (row_good_in),
        .seeds_ready        (seeds_ready_in),
        .seed_valid         (seed_valid_in),
        .seed_eta           (seed_eta_in),
        .seed_phi           (seed_phi_in),
        .jets_ready         (jets_ready_out),
        .jet_valid          (jet_valid_out),
        .jet_sum            (jet_sum_out),
        .jet_saturated      (jet_saturated_out),
        .jet_eta            (jet_eta_out),
        .jet_phi            (jet_phi_out),
        .count_ready        (count_ready_out),
        .uncovered_count    (uncovered_count_out),
        .uncovered_sum_load (uncovered_sum_load),
        .uncovered_sum_next (uncovered_sum_next)
    );

endmodule
