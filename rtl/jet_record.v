// Density, pileup subtraction, rank sort and the output record as 40-bit ticks.
module jet_record #(
    parameter HEADER_TICK = 7'd35                // header loaded in cycle 107, held in 108
) (
    input  wire         clk,
    input  wire         rst,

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
    input  wire [9:0]   uncovered_count,         // held from cycle 91
    input  wire         uncovered_sum_load,      // cycle 92
    input  wire [17:0]  uncovered_sum_next,

    output reg  [39:0]  lane_word,
    output reg          lane_word_record,        // lane_word holds a record tick
    output reg  [13:0]  density,
    output reg  [19:0]  event_row_good,          // from cycle 108
    output reg  [9:0]   event_uncovered_count,
    output reg          event_seed_overflow
);

    localparam [39:0] IDLE_WORD = 40'hCCCCCCCCCC;
    localparam [7:0]  HEADER_MARKER = 8'hF0;

    localparam [6:0] TICK_CONTEXT = 7'd9;        // cycle 9 of the event's own frame

    // CRC-16 0x1021, MSB first
    function [15:0] crc_bit;
        input [15:0] crc;
        input        bit_in;
        begin
            crc_bit = {crc[14:0], 1'b0} ^ ((crc[15] ^ bit_in) ? 16'h1021 : 16'h0000);
        end
    endfunction

    function [15:0] crc_word40;
        input [15:0] crc;
        input [39:0] data;
        integer i;
        begin
            crc_word40 = crc;
            for (i = 39; i >= 0; i = i - 1)
                crc_word40 = crc_bit(crc_word40, data[i]);
        end
    endfunction

    function [15:0] crc_word24;
        input [15:0] crc;
        input [23:0] data;
        integer i;
        begin
            crc_word24 = crc;
            for (i = 23; i >= 0; i = i - 1)
                crc_word24 = crc_bit(crc_word24, data[i]);
        end
    endfunction

    function [3:0] log2_floor;
        input [9:0] value;
        integer i;
        begin
            log2_floor = 4'd0;
            for (i = 1; i < 10; i = i + 1)
                if (value[i])
                    log2_floor = i[3:0];
        end
    endfunction

    function [2:0] count_six;
        input [5:0] bits;
        integer i;
        begin
            count_six = 3'd0;
            for (i = 0; i < 6; i = i + 1)
                count_six = count_six + {2'b00, bits[i]};
        end
    endfunction

    function [2:0] area_class;
        input [4:0] eta;
        begin
            case (eta)
                5'd0,  5'd19: area_class = 3'd0;
                5'd1,  5'd18: area_class = 3'd1;
                5'd2,  5'd17: area_class = 3'd2;
                5'd3,  5'd16: area_class = 3'd3;
                5'd4,  5'd15: area_class = 3'd4;
                default:      area_class = 3'd5;
            endcase
        end
    endfunction

    function [6:0] area_value;
        input [4:0] eta;
        begin
            case (eta)
                5'd0,  5'd19: area_value = 7'd46;
                5'd1,  5'd18: area_value = 7'd55;
                5'd2,  5'd17: area_value = 7'd64;
                5'd3,  5'd16: area_value = 7'd73;
                5'd4,  5'd15: area_value = 7'd80;
                default:      area_value = 7'd81;
            endcase
        end
    endfunction

    // EVENT CONTEXT
    // The record of an event leaves during the following frame, so each field is captured in
    // the event's own frame and moves to the event slot one frame later. The valid flag is
    // taken at tick 0, where it is still low for the first frame after alignment. The
    // scheduler updates the BCN and the sequence in cycle 8, so they and BUSY are taken at
    // tick 9.
    reg        valid_current, valid_event;
    reg [11:0] bcn_current, bcn_event;
    reg [1:0]  sequence_current, sequence_event;
    reg        busy_current, busy_event;
    reg        at_frame_start, at_context;

    always @(posedge clk) begin
        at_frame_start <= event_tick == 7'd71;
        at_context     <= event_tick == TICK_CONTEXT - 7'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_current <= 1'b0;
            valid_event   <= 1'b0;
        end else if (at_frame_start) begin
            valid_current <= frame_valid;
            valid_event   <= valid_current;
        end
    end

    always @(posedge clk) begin
        if (at_context) begin
            bcn_current      <= event_bcn;
            bcn_event        <= bcn_current;
            sequence_current <= event_sequence;
            sequence_event   <= sequence_current;
            busy_current     <= busy_level;
            busy_event       <= busy_current;
        end
    end

    // STAGE STROBES
    // The stages after the sum load run freely, and only the registers that hold a result
    // beyond the next event's sum load take an enable from this chain (cycles 93 to 98).
    reg [5:0] stage;

    always @(posedge clk)
        if (rst)
            stage <= 6'd0;
        else
            stage <= {stage[4:0], uncovered_sum_load};

    wire at_header  = stage[2];                  // cycle 95, header held from 96
    wire at_payload = stage[5];                  // cycle 98, payload held from 99

    // RECIPROCAL LOOKUP
    // The table is addressed straight from the gather's count, which is held from cycle 91, so
    // 1/n reaches the multiplier input in cycle 93.
    reg [17:0] recip_rom [0:1023];
    `include "recip_table.vh"

    reg [17:0] recip_read, recip_value;
    reg [3:0]  recip_shift;
    reg        count_zero;

    always @(posedge clk) begin
        recip_read  <= recip_rom[uncovered_count];
        recip_value <= recip_read;
        recip_shift <= log2_floor(uncovered_count);
        count_zero  <= uncovered_count == 10'd0;
    end

    // DENSITY
    // The final sum of the gather goes straight into the multiplier's input register. The
    // product is shifted by a multiple of four in its own cycle, because the multiplier leaves
    // room for one multiplexer level there, and the density cycle only shifts by 0 to 3.
    reg [17:0] sum_operand;
    reg [35:0] product_coarse;
    reg [35:0] scaled;
    reg [24:0] rounded;

    always @(posedge clk) begin
        if (uncovered_sum_load)
            sum_operand <= uncovered_sum_next;
        product_coarse <= (sum_operand * recip_value) >> {recip_shift[3:2], 2'b00};
    end

    // rho = min(16383, (U * R + 2^(10 + s)) >> (11 + s))
    always @* begin
        scaled  = product_coarse >> (4'd10 + {2'b00, recip_shift[1:0]});
        rounded = {1'b0, scaled[24:1]} + {24'd0, scaled[0]};
    end

    always @(posedge clk)
        density <= (scaled[35:25] != 11'd0 || rounded[24:14] != 11'd0) ? 14'h3FFF : rounded[13:0];

    // JET CAPTURE
    reg [11:0] valid_jet;
    reg [11:0] saturated_jet;
    reg [14:0] sum_jet   [0:11];
    reg [4:0]  eta_jet   [0:11];
    reg [4:0]  phi_jet   [0:11];
    reg [2:0]  class_jet [0:11];
    reg        link_error, overflow_jets;
    reg [19:0] row_good_jets;
    integer    capture_jet, subtract_jet, store_jet, rank_jet, count_jet, place_jet;

    always @(posedge clk) begin
        if (jets_ready) begin
            valid_jet     <= jet_valid;
            saturated_jet <= jet_saturated;
            link_error    <= ~&row_good;
            row_good_jets <= row_good;
            overflow_jets <= seed_overflow;
            for (capture_jet = 0; capture_jet < 12; capture_jet = capture_jet + 1) begin
                sum_jet[capture_jet]   <= jet_sum[15*capture_jet +: 15];
                eta_jet[capture_jet]   <= jet_eta[5*capture_jet +: 5];
                phi_jet[capture_jet]   <= jet_phi[5*capture_jet +: 5];
                class_jet[capture_jet] <= area_class(jet_eta[5*capture_jet +: 5]);
            end
        end
    end

    // AREA PILEUP
    // rho * A in one multiplier per jet, with the area picked when the jets are captured. A
    // shared set of six shift-and-add products followed by a per-jet multiplexer spread over
    // the die and did not fit the cycle.
    reg [6:0]  area_jet [0:11];
    reg [20:0] pileup   [0:11];
    integer    area_index, pileup_index;

    always @(posedge clk)
        if (jets_ready)
            for (area_index = 0; area_index < 12; area_index = area_index + 1)
                area_jet[area_index] <= area_value(jet_eta[5*area_index +: 5]);

    always @(posedge clk)
        for (pileup_index = 0; pileup_index < 12; pileup_index = pileup_index + 1)
            pileup[pileup_index] <= density * area_jet[pileup_index];

    // SUBTRACTION
    // E - ((rho * A + 32) >> 6) equals (64 E + 31 - rho * A) >> 6, so one subtraction gives
    // the result and its sign.
    reg [14:0] subtracted_next [0:11];
    reg [14:0] subtracted      [0:11];
    /* verilator lint_off UNUSEDSIGNAL */
    reg [21:0] difference;                       // bits 5 to 0 only carry the borrow
    /* verilator lint_on UNUSEDSIGNAL */

    always @* begin
        for (subtract_jet = 0; subtract_jet < 12; subtract_jet = subtract_jet + 1) begin
            difference = {1'b0, sum_jet[subtract_jet], 6'd31} - {1'b0, pileup[subtract_jet]};
            if (saturated_jet[subtract_jet])
                subtracted_next[subtract_jet] = 15'h7FFF;
            else if (difference[21])
                subtracted_next[subtract_jet] = 15'd0;
            else
                subtracted_next[subtract_jet] = difference[20:6];
        end
    end

    always @(posedge clk)
        for (store_jet = 0; store_jet < 12; store_jet = store_jet + 1)
            subtracted[store_jet] <= subtracted_next[store_jet];

    // RANK
    // Jet j is beaten by every valid jet with a larger key and by every earlier valid jet with
    // an equal key, so each comparison is a single >= or > chain. The beaten bits of jets 0 to
    // 5 and of jets 6 to 11 are counted apart and registered with the comparisons, and the
    // placement adds the two counts.
    reg [11:0] beaten [0:11];
    reg [2:0]  beaten_low  [0:11];
    reg [2:0]  beaten_high [0:11];
    integer    other;

    always @* begin
        for (rank_jet = 0; rank_jet < 12; rank_jet = rank_jet + 1)
            for (other = 0; other < 12; other = other + 1)
                if (other == rank_jet)
                    beaten[rank_jet][other] = 1'b0;
                else if (other < rank_jet)
                    beaten[rank_jet][other] = valid_jet[other] && subtracted[other] >= subtracted[rank_jet];
                else
                    beaten[rank_jet][other] = valid_jet[other] && subtracted[other] > subtracted[rank_jet];
    end

    always @(posedge clk)
        for (count_jet = 0; count_jet < 12; count_jet = count_jet + 1) begin
            beaten_low[count_jet]  <= count_six(beaten[count_jet][5:0]);
            beaten_high[count_jet] <= count_six(beaten[count_jet][11:6]);
        end

    // PLACEMENT
    reg [359:0] payload_next, payload_hold, payload;
    reg [27:0]  slot_word;
    reg [3:0]   rank [0:11];
    integer     slot;

    always @* begin
        for (place_jet = 0; place_jet < 12; place_jet = place_jet + 1)
            rank[place_jet] = {1'b0, beaten_low[place_jet]} + {1'b0, beaten_high[place_jet]};
        payload_next = 360'd0;
        for (slot = 0; slot < 12; slot = slot + 1) begin
            slot_word = 28'd0;
            for (place_jet = 0; place_jet < 12; place_jet = place_jet + 1)
                if (valid_jet[place_jet] && rank[place_jet] == slot[3:0])
                    slot_word = slot_word | {1'b1, saturated_jet[place_jet], class_jet[place_jet] != 3'd5,
                                             eta_jet[place_jet], phi_jet[place_jet], subtracted[place_jet]};
            payload_next[359 - 28*slot -: 28] = slot_word;
        end
    end

    // HELD RECORD
    wire [39:0] header_next = {HEADER_MARKER, bcn_event, density, link_error, busy_event,
                               overflow_jets, count_zero, sequence_event};
    reg  [39:0] header_hold;

    always @(posedge clk) begin
        if (at_header)
            header_hold <= header_next;
        if (at_payload)
            payload_hold <= payload_next;
    end

    // RECORD SEQUENCE
    // The record phases are decoded a cycle ahead, so that the lane register and the payload
    // see local flags and not the scheduler's count, which fans out across the die. Tick t of
    // the record is loaded into lane_word at event_tick HEADER_TICK + t.
    wire [6:0] next_record_tick = event_tick - HEADER_TICK + 7'd2;
    reg        phase_header, phase_payload, phase_last;

    always @(posedge clk) begin
        phase_header  <= valid_event && next_record_tick == 7'd1;
        phase_payload <= valid_event && next_record_tick >= 7'd2 && next_record_tick <= 7'd9;
        phase_last    <= valid_event && next_record_tick == 7'd10;
    end

    // The payload moves into the shift register with the header and then shifts one tick per
    // cycle, so the CRC and the lanes always take its top 40 bits.
    always @(posedge clk)
        if (phase_header)
            payload <= payload_hold;
        else
            payload <= {payload[319:0], 40'd0};

    reg  [15:0] crc;
    wire [39:0] chunk = payload[359:320];

    always @(posedge clk) begin
        if (rst) begin
            lane_word        <= IDLE_WORD;
            lane_word_record <= 1'b0;
            crc              <= 16'hFFFF;
        end else if (phase_header) begin
            lane_word        <= header_hold;
            lane_word_record <= 1'b1;
            crc              <= crc_word40(16'hFFFF, header_hold);
        end else if (phase_payload) begin
            lane_word        <= chunk;
            lane_word_record <= 1'b1;
            crc              <= crc_word40(crc, chunk);
        end else if (phase_last) begin
            lane_word        <= {chunk[39:16], crc_word24(crc, chunk[39:16])};
            lane_word_record <= 1'b1;
        end else begin
            lane_word        <= IDLE_WORD;
            lane_word_record <= 1'b0;
        end
    end

    // EVENT ENTRY
    // Held from the header's output cycle, because the next event's results replace the
    // captured ones before the readout has taken them.
    always @(posedge clk)
        if (phase_header) begin
            event_row_good        <= row_good_jets;
            event_uncovered_count <= uncovered_count;
            event_seed_overflow   <= overflow_jets;
        end

endmodule
