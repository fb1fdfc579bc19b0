// Register file of the eth domain with its links to proc and bunch, PHY management and flash.
module reg_file #(
    parameter [15:0] FIRMWARE_VERSION = 16'h0001,
    parameter [20:0] PHY_RESET_CYCLES = 21'd1250000,    // 10 ms
    parameter [16:0] PHY_RESET_WAIT   = 17'd125000      // 1 ms
) (
    // CLOCKS AND RESETS
    input  wire         clk_eth,
    input  wire         rst_eth,
    input  wire         clk_proc,
    input  wire         rst_proc,
    input  wire         clk_bunch,
    input  wire         rst_bunch,

    // REGISTER BUS
    input  wire         reg_request,
    input  wire [7:0]   reg_opcode,
    input  wire [31:0]  reg_address,
    input  wire [31:0]  reg_mask,
    input  wire [31:0]  reg_write_data,
    input  wire         reg_last,
    output reg          reg_done,
    output reg  [7:0]   reg_status,
    output reg  [31:0]  reg_read_data,

    // ETHERNET PORT
    output wire [47:0]  mac_address,
    output wire [31:0]  ip_address,
    output wire [47:0]  readout_mac,
    output wire [31:0]  readout_ip,
    output wire [15:0]  readout_port,
    input  wire         count_rx_frame,
    input  wire         count_rx_error,
    input  wire         count_rx_drop,
    input  wire         count_request_drop,
    input  wire         count_datagram_sent,
    input  wire         fragment_fifo_reset,  // read side of the fragment FIFO, eth

    // RESET STATES AND CONTROL
    input  wire         main_lock,            // any clock
    input  wire [3:0]   group_reset,          // any clock
    input  wire         eth_rx_reset,         // eth
    output reg  [7:0]   reset_hold,           // RESET register, one bit per domain

    // PINS
    input  wire [5:0]   geo_addr,
    output reg          phy_reset_n,
    output wire         phy_mdc,
    output wire         phy_mdio_out,
    output wire         phy_mdio_oe,
    input  wire         phy_mdio_in,
    output wire         flash_cs_n,
    output wire         flash_mosi,
    input  wire         flash_miso,
    output reg          reconfig_n,

    // PROC SETTINGS
    input  wire [6:0]   event_tick,
    output wire [5:0]   geo_addr_proc,
    output wire [11:0]  seed_threshold,
    output wire [4:0]   frame_phase,
    output wire [19:0]  link_enable,
    output wire [8:0]   accept_latency,
    output wire [15:0]  ttype_timeout,
    output wire [7:0]   ttype_default,
    output wire [4:0]   busy_events,
    output wire [11:0]  busy_words_on,
    output wire [11:0]  busy_words_off,
    output wire [3:0]   jet_cap,
    output wire [1:0]   readout_mode,
    output wire [31:0]  source_id,
    output wire [31:0]  run_number,
    output wire         counter_clear,

    // PROC STATUS
    input  wire [19:0]  link_locked,
    input  wire [31:0]  l1id,
    input  wire [31:0]  event_count,
    input  wire [31:0]  accept_count,
    input  wire [31:0]  own_accept_count,
    input  wire [31:0]  own_accept_ignored,
    input  wire [31:0]  fragment_count,
    input  wire [31:0]  overflow_count,
    input  wire [31:0]  ecr_discard_count,
    input  wire [31:0]  ttype_timeout_count,
    input  wire [31:0]  ttype_late_count,
    input  wire [31:0]  ttype_spare_count,
    input  wire [31:0]  ttype_lost_count,
    input  wire [31:0]  row_fail_count,
    input  wire [31:0]  busy_cycles,
    input  wire [15:0]  bcr_count,
    input  wire [15:0]  ecr_count,
    input  wire [15:0]  ttype_count,
    input  wire [15:0]  reserved_count,
    input  wire [15:0]  parity_error_count,
    input  wire         frames_aligned,
    input  wire         l1id_valid,
    input  wire         busy,
    input  wire         busy_event_flag,
    input  wire         busy_word_flag,
    input  wire [16:0]  sticky_set,
    input  wire [19:0]  row_errors_set,

    // BUNCH SETTINGS
    output wire [11:0]  bcr_value,
    output wire         timing_counter_clear
);

    // OPCODES, STATUS CODES AND ACCESS
    localparam [7:0] OPCODE_READ   = 8'h01;
    localparam [7:0] OPCODE_WRITE  = 8'h02;
    localparam [7:0] OPCODE_MODIFY = 8'h03;

    localparam [7:0] STATUS_DONE      = 8'd0;
    localparam [7:0] STATUS_RESET     = 8'd1;
    localparam [7:0] STATUS_ADDRESS   = 8'd2;
    localparam [7:0] STATUS_READ_ONLY = 8'd3;
    localparam [7:0] STATUS_RANGE     = 8'd4;
    localparam [7:0] STATUS_FLASH     = 8'd5;
    localparam [7:0] STATUS_OPCODE    = 8'd6;

    localparam [1:0] ACCESS_RO  = 2'd0;
    localparam [1:0] ACCESS_RW  = 2'd1;
    localparam [1:0] ACCESS_W1C = 2'd2;
    localparam [1:0] ACCESS_WP  = 2'd3;

    localparam [1:0] DOMAIN_ETH   = 2'd0;
    localparam [1:0] DOMAIN_PROC  = 2'd1;
    localparam [1:0] DOMAIN_BUNCH = 2'd2;

    // REGISTER WORD INDEX, byte address / 4
    localparam [9:0] BOARD_ID            = 10'h000;
    localparam [9:0] GEO_ADDR            = 10'h001;
    localparam [9:0] MAC_HIGH            = 10'h002;
    localparam [9:0] MAC_LOW             = 10'h003;
    localparam [9:0] IP_ADDRESS          = 10'h004;
    localparam [9:0] READOUT_MAC_HIGH    = 10'h005;
    localparam [9:0] READOUT_MAC_LOW     = 10'h006;
    localparam [9:0] READOUT_IP          = 10'h007;
    localparam [9:0] READOUT_PORT        = 10'h008;
    localparam [9:0] COMMAND             = 10'h00C;
    localparam [9:0] RESET               = 10'h00D;
    localparam [9:0] PHY_CONTROL         = 10'h00E;
    localparam [9:0] MDIO_ACCESS         = 10'h00F;
    localparam [9:0] SEED_THRESHOLD      = 10'h040;
    localparam [9:0] FRAME_PHASE         = 10'h041;
    localparam [9:0] BCR_VALUE           = 10'h042;
    localparam [9:0] LINK_ENABLE         = 10'h043;
    localparam [9:0] ACCEPT_LATENCY      = 10'h044;
    localparam [9:0] TTYPE_TIMEOUT       = 10'h045;
    localparam [9:0] TTYPE_DEFAULT       = 10'h046;
    localparam [9:0] BUSY_EVENTS         = 10'h047;
    localparam [9:0] BUSY_WORDS_ON       = 10'h048;
    localparam [9:0] BUSY_WORDS_OFF      = 10'h049;
    localparam [9:0] JET_CAP             = 10'h04A;
    localparam [9:0] READOUT_MODE        = 10'h04B;
    localparam [9:0] SOURCE_ID           = 10'h04C;
    localparam [9:0] RUN_NUMBER          = 10'h04D;
    localparam [9:0] STATUS              = 10'h080;
    localparam [9:0] STICKY              = 10'h081;
    localparam [9:0] LINK_LOCKED         = 10'h082;
    localparam [9:0] ROW_ERRORS          = 10'h083;
    localparam [9:0] L1ID                = 10'h084;
    localparam [9:0] EVENT_COUNT         = 10'h088;
    localparam [9:0] DATAGRAM_COUNT      = 10'h08D;
    localparam [9:0] BUSY_CYCLES         = 10'h095;
    localparam [9:0] BCR_COUNT           = 10'h098;
    localparam [9:0] PARITY_ERROR_COUNT  = 10'h09C;
    localparam [9:0] RX_FRAME_COUNT      = 10'h0A0;
    localparam [9:0] RX_ERROR_COUNT      = 10'h0A1;
    localparam [9:0] RX_DROP_COUNT       = 10'h0A2;
    localparam [9:0] REQUEST_DROP_COUNT  = 10'h0A3;
    localparam [9:0] FLASH_ADDRESS       = 10'h0C0;
    localparam [9:0] FLASH_COMMAND       = 10'h0C1;
    localparam [9:0] FLASH_STATUS        = 10'h0C2;
    localparam [9:0] FLASH_BUFFER        = 10'h100;

    // Timer loads in eth cycles of 8 ns.
    localparam [16:0] REBOOT_DELAY      = 17'd125000;    // 1 ms
    localparam [16:0] REBOOT_PULSE      = 17'd125;       // 1 us

    localparam [174:0] RESET_IMAGE = {6'd0, 12'd16, 5'd0, 20'hFFFFF, 9'd100, 16'd512, 8'd0, 5'd8,
                                      12'd1024, 12'd512, 4'd12, 2'd0, 32'd0, 32'd0};

    // STATE SYNCHRONIZERS
    // A reset state is set asynchronously by its reset and released through two flip-flops,
    // so eth sees a reset at once and a release only once it has settled. A reset net is never
    // sampled as data.
    (* async_reg = "true" *) reg [5:0] geo_addr_meta;
    (* async_reg = "true" *) reg [5:0] geo_addr_sync;
    (* async_reg = "true" *) reg       main_lock_meta;
    (* async_reg = "true" *) reg       main_lock_sync;
    (* async_reg = "true" *) reg       proc_state_meta;
    (* async_reg = "true" *) reg       proc_state_sync;
    (* async_reg = "true" *) reg       bunch_state_meta;
    (* async_reg = "true" *) reg       bunch_state_sync;
    reg                                eth_rx_state;
    wire [3:0]                         group_state_sync;

    always @(posedge clk_eth) begin
        geo_addr_meta  <= geo_addr;
        geo_addr_sync  <= geo_addr_meta;
        main_lock_meta <= main_lock;
        main_lock_sync <= main_lock_meta;
    end

    always @(posedge clk_eth or posedge rst_proc)
        if (rst_proc)
            {proc_state_sync, proc_state_meta} <= 2'b11;
        else
            {proc_state_sync, proc_state_meta} <= {proc_state_meta, 1'b0};

    always @(posedge clk_eth or posedge rst_bunch)
        if (rst_bunch)
            {bunch_state_sync, bunch_state_meta} <= 2'b11;
        else
            {bunch_state_sync, bunch_state_meta} <= {bunch_state_meta, 1'b0};

    always @(posedge clk_eth)
        eth_rx_state <= eth_rx_reset;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : receive_group
            (* async_reg = "true" *) reg group_state_meta;
            (* async_reg = "true" *) reg group_state_hold;

            always @(posedge clk_eth or posedge group_reset[group])
                if (group_reset[group])
                    {group_state_hold, group_state_meta} <= 2'b11;
                else
                    {group_state_hold, group_state_meta} <= {group_state_meta, 1'b0};

            assign group_state_sync[group] = group_state_hold;
        end
    endgenerate

    // GEOGRAPHIC ADDRESS
    // Sampled until the first cycle after the eth reset, then held.
    reg       geo_taken;
    reg [5:0] geo_address;

    always @(posedge clk_eth or posedge rst_eth)
        if (rst_eth)
            geo_taken <= 1'b0;
        else
            geo_taken <= 1'b1;

    always @(posedge clk_eth)
        if (!geo_taken)
            geo_address <= geo_addr_sync;

    // REGISTERS
    reg [15:0] mac_high;
    reg [31:0] mac_low;
    reg [47:0] mac_override;
    reg [31:0] ip_override;
    reg [15:0] readout_mac_high;
    reg [31:0] readout_mac_low;
    reg [31:0] readout_ip_value;
    reg [15:0] readout_port_value;
    reg        phy_control;
    reg [11:0] seed_threshold_value;
    reg [4:0]  frame_phase_value;
    reg [11:0] bcr_value_value;
    reg [19:0] link_enable_value;
    reg [8:0]  accept_latency_value;
    reg [15:0] ttype_timeout_value;
    reg [7:0]  ttype_default_value;
    reg [4:0]  busy_events_value;
    reg [11:0] busy_words_on_value;
    reg [11:0] busy_words_off_value;
    reg [3:0]  jet_cap_value;
    reg [1:0]  readout_mode_value;
    reg [31:0] source_id_value;
    reg [31:0] run_number_value;
    reg [16:0] sticky;
    reg [19:0] row_errors;
    reg [31:0] rx_frame_count;
    reg [31:0] rx_error_count;
    reg [31:0] rx_drop_count;
    reg [31:0] request_drop_count;
    reg [31:0] datagram_count;
    reg [23:0] flash_address;

    // NETWORK ADDRESSES
    assign mac_address  = mac_override != 48'd0 ? mac_override : {40'h024A460000, 2'b00, geo_address};
    assign ip_address   = ip_override != 32'd0  ? ip_override  : {24'hC0A801, 8'd100 + {2'b00, geo_address}};
    assign readout_mac  = {readout_mac_high, readout_mac_low};
    assign readout_ip   = readout_ip_value;
    assign readout_port = readout_port_value;

    // LINKS
    wire         settings_ready, settings_resync, settings_clear_acknowledged;
    wire         bunch_ready, bunch_resync, bunch_clear_acknowledged;
    reg          settings_commit, bcr_commit;
    reg          settings_clear_start, bunch_clear_start;
    wire [703:0] snapshot;
    wire         snapshot_taken, snapshot_valid;
    wire [16:0]  sticky_taken;
    wire [19:0]  row_errors_taken;

    wire [174:0] settings_image = {geo_address, seed_threshold_value, frame_phase_value,
                                   link_enable_value, accept_latency_value, ttype_timeout_value,
                                   ttype_default_value, busy_events_value, busy_words_on_value,
                                   busy_words_off_value, jet_cap_value, readout_mode_value,
                                   source_id_value, run_number_value};

    settings_link #(.RESET_IMAGE(RESET_IMAGE)) settings (
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .settings_image(settings_image),
        .image_commit(settings_commit),
        .clear_start(settings_clear_start),
        .link_ready(settings_ready),
        .link_resync(settings_resync),
        .clear_acknowledged(settings_clear_acknowledged),
        .clk_proc(clk_proc),
        .rst_proc(rst_proc),
        .event_tick(event_tick),
        .geo_addr_proc(geo_addr_proc),
        .seed_threshold(seed_threshold),
        .frame_phase(frame_phase),
        .link_enable(link_enable),
        .accept_latency(accept_latency),
        .ttype_timeout(ttype_timeout),
        .ttype_default(ttype_default),
        .busy_events(busy_events),
        .busy_words_on(busy_words_on),
        .busy_words_off(busy_words_off),
        .jet_cap(jet_cap),
        .readout_mode(readout_mode),
        .source_id(source_id),
        .run_number(run_number),
        .counter_clear(counter_clear)
    );

    reg_bunch_link bunch_settings (
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .bcr_value_image(bcr_value_value),
        .image_commit(bcr_commit),
        .clear_start(bunch_clear_start),
        .link_ready(bunch_ready),
        .link_resync(bunch_resync),
        .clear_acknowledged(bunch_clear_acknowledged),
        .clk_bunch(clk_bunch),
        .rst_bunch(rst_bunch),
        .bcr_value(bcr_value),
        .timing_counter_clear(timing_counter_clear)
    );

    status_link proc_status (
        .clk_proc(clk_proc),
        .rst_proc(rst_proc),
        .link_locked(link_locked),
        .l1id(l1id),
        .event_count(event_count),
        .accept_count(accept_count),
        .own_accept_count(own_accept_count),
        .own_accept_ignored(own_accept_ignored),
        .fragment_count(fragment_count),
        .overflow_count(overflow_count),
        .ecr_discard_count(ecr_discard_count),
        .ttype_timeout_count(ttype_timeout_count),
        .ttype_late_count(ttype_late_count),
        .ttype_spare_count(ttype_spare_count),
        .ttype_lost_count(ttype_lost_count),
        .row_fail_count(row_fail_count),
        .busy_cycles(busy_cycles),
        .bcr_count(bcr_count),
        .ecr_count(ecr_count),
        .ttype_count(ttype_count),
        .reserved_count(reserved_count),
        .parity_error_count(parity_error_count),
        .frames_aligned(frames_aligned),
        .l1id_valid(l1id_valid),
        .busy(busy),
        .busy_event_flag(busy_event_flag),
        .busy_word_flag(busy_word_flag),
        .sticky_set(sticky_set),
        .row_errors_set(row_errors_set),
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .snapshot(snapshot),
        .snapshot_taken(snapshot_taken),
        .snapshot_valid(snapshot_valid),
        .sticky_taken(sticky_taken),
        .row_errors_taken(row_errors_taken)
    );

    // Proc registers answer status 1 until the image is back in proc and a fresh snapshot has
    // arrived. Bunch counters reach eth through the proc snapshot, so they wait for proc too.
    wire proc_down  = proc_state_sync || settings_resync || !snapshot_valid;
    wire bunch_down = bunch_state_sync || bunch_resync || proc_down;

    // snapshot word k holds LINK_LOCKED (0), L1ID (1), the registers from EVENT_COUNT to
    // BUSY_CYCLES (2 to 15, DATAGRAM_COUNT a hole), from BCR_COUNT (16 to 20) and the flags (21)
    wire [31:0] snapshot_word [0:21];

    genvar word;
    generate
        for (word = 0; word < 22; word = word + 1) begin : snapshot_words
            assign snapshot_word[word] = snapshot[703 - 32 * word -: 32];
        end
    endgenerate

    wire [4:0] proc_flags = snapshot[4:0];

    // PHY MANAGEMENT
    wire        mdio_busy;
    wire [15:0] mdio_read_data;
    reg         mdio_start;
    reg  [26:0] mdio_command;             // write, PHY address, PHY register, data

    mdio_master management (
        .clk(clk_eth),
        .rst(rst_eth),
        .start(mdio_start),
        .write(mdio_command[26]),
        .phy_address(mdio_command[25:21]),
        .register_address(mdio_command[20:16]),
        .write_data(mdio_command[15:0]),
        .busy(mdio_busy),
        .read_data(mdio_read_data),
        .mdc(phy_mdc),
        .mdio_out(phy_mdio_out),
        .mdio_oe(phy_mdio_oe),
        .mdio_in(phy_mdio_in)
    );

    // FLASH
    wire        flash_busy, flash_refused, flash_done;
    wire [31:0] flash_read_data;
    reg         flash_start;
    reg  [2:0]  flash_command;
    reg         buffer_write;
    reg  [31:0] buffer_write_data;
    reg  [9:0]  index;

    flash_controller flash (
        .clk(clk_eth),
        .rst(rst_eth),
        .command_write(flash_start),
        .command(flash_command),
        .address(flash_address[23:8]),
        .busy(flash_busy),
        .refused(flash_refused),
        .done(flash_done),
        .buffer_address(index[5:0]),
        .buffer_write(buffer_write),
        .buffer_write_data(buffer_write_data),
        .buffer_read_data(flash_read_data),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso)
    );

    // REGISTER ATTRIBUTES
    reg        exists;
    reg [1:0]  access;
    reg [1:0]  domain;
    reg [31:0] width_mask;

    always @(*) begin
        exists     = 1'b1;
        access     = ACCESS_RO;
        domain     = DOMAIN_ETH;
        width_mask = 32'hFFFFFFFF;
        if (index[9:6] == FLASH_BUFFER[9:6])
            access = ACCESS_RW;
        else
            case (index)
                BOARD_ID:         ;
                GEO_ADDR:         width_mask = 32'h3F;
                MAC_HIGH, READOUT_MAC_HIGH, READOUT_PORT, TTYPE_TIMEOUT:
                                  begin access = ACCESS_RW; width_mask = 32'hFFFF; end
                MAC_LOW, IP_ADDRESS, READOUT_MAC_LOW, READOUT_IP, RUN_NUMBER:
                                  access = ACCESS_RW;
                COMMAND:          begin access = ACCESS_WP; width_mask = 32'h3; end
                RESET:            begin access = ACCESS_RW; width_mask = 32'hFF; end
                PHY_CONTROL:      begin access = ACCESS_RW; width_mask = 32'h1; end
                MDIO_ACCESS:      begin access = ACCESS_RW; width_mask = 32'h13FFFFFF; end
                SEED_THRESHOLD, BCR_VALUE, BUSY_WORDS_ON, BUSY_WORDS_OFF:
                                  begin access = ACCESS_RW; width_mask = 32'hFFF; end
                FRAME_PHASE, BUSY_EVENTS:
                                  begin access = ACCESS_RW; width_mask = 32'h1F; end
                LINK_ENABLE:      begin access = ACCESS_RW; width_mask = 32'hFFFFF; end
                ACCEPT_LATENCY:   begin access = ACCESS_RW; width_mask = 32'h1FF; end
                TTYPE_DEFAULT:    begin access = ACCESS_RW; width_mask = 32'hFF; end
                JET_CAP:          begin access = ACCESS_RW; width_mask = 32'hF; end
                READOUT_MODE:     begin access = ACCESS_RW; width_mask = 32'h3; end
                SOURCE_ID:        begin access = ACCESS_RW; width_mask = 32'h80FFFFFF; end
                STATUS:           width_mask = 32'h7FFF;
                STICKY:           begin access = ACCESS_W1C; width_mask = 32'h1FFFF; end
                ROW_ERRORS:       begin access = ACCESS_W1C; width_mask = 32'hFFFFF; end
                LINK_LOCKED:      begin domain = DOMAIN_PROC; width_mask = 32'hFFFFF; end
                L1ID, EVENT_COUNT, EVENT_COUNT + 10'd1, EVENT_COUNT + 10'd2, EVENT_COUNT + 10'd3,
                EVENT_COUNT + 10'd4, EVENT_COUNT + 10'd6, EVENT_COUNT + 10'd7, EVENT_COUNT + 10'd8,
                EVENT_COUNT + 10'd9, EVENT_COUNT + 10'd10, EVENT_COUNT + 10'd11, EVENT_COUNT + 10'd12,
                BUSY_CYCLES:      domain = DOMAIN_PROC;
                DATAGRAM_COUNT, RX_FRAME_COUNT, RX_ERROR_COUNT, RX_DROP_COUNT, REQUEST_DROP_COUNT:
                                  ;
                BCR_COUNT, BCR_COUNT + 10'd1, BCR_COUNT + 10'd2, BCR_COUNT + 10'd3, PARITY_ERROR_COUNT:
                                  begin domain = DOMAIN_BUNCH; width_mask = 32'hFFFF; end
                FLASH_ADDRESS:    begin access = ACCESS_RW; width_mask = 32'hFFFFFF; end
                FLASH_COMMAND:    begin access = ACCESS_WP; width_mask = 32'h7; end
                FLASH_STATUS:     width_mask = 32'h7;
                default:          exists = 1'b0;
            endcase
    end

    // RANGE RULES
    // The rule is chosen from the index with the other attributes, so the range cycle only
    // compares the value, which is masked to the register width and at most 12 bits here.
    localparam [2:0] RANGE_ANY       = 3'd0;
    localparam [2:0] RANGE_PHASE     = 3'd1;    // 0 to 23
    localparam [2:0] RANGE_BUNCH     = 3'd2;    // 0 to 3563
    localparam [2:0] RANGE_LATENCY   = 3'd3;    // 0 to 256
    localparam [2:0] RANGE_EVENTS    = 3'd4;    // 1 to 16
    localparam [2:0] RANGE_WORDS     = 3'd5;    // 1 to 2048
    localparam [2:0] RANGE_JETS      = 3'd6;    // 0 to 12
    localparam [2:0] RANGE_OPERATION = 3'd7;    // 1 to 4

    reg [2:0] range_rule;

    always @(*)
        case (index)
            FRAME_PHASE:                   range_rule = RANGE_PHASE;
            BCR_VALUE:                     range_rule = RANGE_BUNCH;
            ACCEPT_LATENCY:                range_rule = RANGE_LATENCY;
            BUSY_EVENTS:                   range_rule = RANGE_EVENTS;
            BUSY_WORDS_ON, BUSY_WORDS_OFF: range_rule = RANGE_WORDS;
            JET_CAP:                       range_rule = RANGE_JETS;
            FLASH_COMMAND:                 range_rule = RANGE_OPERATION;
            default:                       range_rule = RANGE_ANY;
        endcase

    function in_range;
        input [2:0]  rule;
        input [11:0] value;
        case (rule)
            RANGE_PHASE:     in_range = value <= 12'd23;
            RANGE_BUNCH:     in_range = value <= 12'd3563;
            RANGE_LATENCY:   in_range = value <= 12'd256;
            RANGE_EVENTS:    in_range = value >= 12'd1 && value <= 12'd16;
            RANGE_WORDS:     in_range = value >= 12'd1 && value <= 12'd2048;
            RANGE_JETS:      in_range = value <= 12'd12;
            RANGE_OPERATION: in_range = value >= 12'd1 && value <= 12'd4;
            default:         in_range = 1'b1;
        endcase
    endfunction

    // READ MULTIPLEXER
    // The decode cycle turns the index into a one-hot slot select, and the read is an AND-OR
    // over the 64 slots, which maps to about half the LUTs of a case multiplexer. Slot 63 and
    // the free slots read 0.
    wire [31:0] read_table [0:63];
    reg  [5:0]  slot;
    reg  [5:0]  read_slot;
    reg  [63:0] read_select;
    reg         read_buffer;
    reg  [31:0] read_value;
    integer     source;

    // The page buffer answers two cycles after its address, in the read cycle after decode
    // and fetch. Its word is registered there and joins the other registers in the cycle
    // after, because the block RAM sits far from the multiplexer.
    reg [31:0] buffer_hold;

    always @(posedge clk_eth)
        buffer_hold <= read_buffer ? flash_read_data : 32'd0;

    always @(*) begin
        read_value = 32'd0;
        for (source = 0; source < 64; source = source + 1)
            read_value = read_value | (read_table[source] & {32{read_select[source]}});
    end

    always @(*)
        case (index)
            BOARD_ID:            slot = 6'd0;
            GEO_ADDR:            slot = 6'd1;
            MAC_HIGH:            slot = 6'd2;
            MAC_LOW:             slot = 6'd3;
            IP_ADDRESS:          slot = 6'd4;
            READOUT_MAC_HIGH:    slot = 6'd5;
            READOUT_MAC_LOW:     slot = 6'd6;
            READOUT_IP:          slot = 6'd7;
            READOUT_PORT:        slot = 6'd8;
            RESET:               slot = 6'd9;
            PHY_CONTROL:         slot = 6'd10;
            MDIO_ACCESS:         slot = 6'd11;
            FLASH_ADDRESS:       slot = 6'd12;
            FLASH_STATUS:        slot = 6'd13;
            STATUS:              slot = 6'd14;
            STICKY:              slot = 6'd15;
            SEED_THRESHOLD:      slot = 6'd16;
            FRAME_PHASE:         slot = 6'd17;
            BCR_VALUE:           slot = 6'd18;
            LINK_ENABLE:         slot = 6'd19;
            ACCEPT_LATENCY:      slot = 6'd20;
            TTYPE_TIMEOUT:       slot = 6'd21;
            TTYPE_DEFAULT:       slot = 6'd22;
            BUSY_EVENTS:         slot = 6'd23;
            BUSY_WORDS_ON:       slot = 6'd24;
            BUSY_WORDS_OFF:      slot = 6'd25;
            JET_CAP:             slot = 6'd26;
            READOUT_MODE:        slot = 6'd27;
            SOURCE_ID:           slot = 6'd28;
            RUN_NUMBER:          slot = 6'd29;
            ROW_ERRORS:          slot = 6'd30;
            DATAGRAM_COUNT:      slot = 6'd31;
            LINK_LOCKED:         slot = 6'd32;
            L1ID:                slot = 6'd33;
            RX_FRAME_COUNT:      slot = 6'd34;
            RX_ERROR_COUNT:      slot = 6'd35;
            RX_DROP_COUNT:       slot = 6'd36;
            REQUEST_DROP_COUNT:  slot = 6'd37;
            default:
                // EVENT_COUNT to BUSY_CYCLES on 40 to 53, BCR_COUNT to PARITY_ERROR_COUNT on 56 to 60
                if (index[9:5] == EVENT_COUNT[9:5] && index != DATAGRAM_COUNT)
                    slot = {1'b1, index[4:0]};
                else
                    slot = 6'd63;
        endcase

    assign read_table[0]  = {16'h4A46, FIRMWARE_VERSION};
    assign read_table[1]  = {26'd0, geo_address};
    assign read_table[2]  = {16'd0, mac_high};
    assign read_table[3]  = mac_low;
    assign read_table[4]  = ip_override;
    assign read_table[5]  = {16'd0, readout_mac_high};
    assign read_table[6]  = readout_mac_low;
    assign read_table[7]  = readout_ip_value;
    assign read_table[8]  = {16'd0, readout_port_value};
    assign read_table[9]  = {24'd0, reset_hold};
    assign read_table[10] = {31'd0, phy_control};
    assign read_table[11] = {mdio_busy, 15'd0, mdio_read_data};
    assign read_table[12] = {8'd0, flash_address};
    assign read_table[13] = {29'd0, flash_done, flash_refused, flash_busy};
    assign read_table[14] = {17'd0, flash_busy, fragment_fifo_reset, eth_rx_state, group_state_sync,
                             proc_down ? 5'b00100 : proc_flags, bunch_state_sync, proc_state_sync,
                             main_lock_sync};
    assign read_table[15] = {15'd0, sticky};
    assign read_table[16] = {20'd0, seed_threshold_value};
    assign read_table[17] = {27'd0, frame_phase_value};
    assign read_table[18] = {20'd0, bcr_value_value};
    assign read_table[19] = {12'd0, link_enable_value};
    assign read_table[20] = {23'd0, accept_latency_value};
    assign read_table[21] = {16'd0, ttype_timeout_value};
    assign read_table[22] = {24'd0, ttype_default_value};
    assign read_table[23] = {27'd0, busy_events_value};
    assign read_table[24] = {20'd0, busy_words_on_value};
    assign read_table[25] = {20'd0, busy_words_off_value};
    assign read_table[26] = {28'd0, jet_cap_value};
    assign read_table[27] = {30'd0, readout_mode_value};
    assign read_table[28] = source_id_value;
    assign read_table[29] = run_number_value;
    assign read_table[30] = {12'd0, row_errors};
    assign read_table[31] = datagram_count;
    assign read_table[32] = snapshot_word[0];
    assign read_table[33] = snapshot_word[1];
    assign read_table[34] = rx_frame_count;
    assign read_table[35] = rx_error_count;
    assign read_table[36] = rx_drop_count;
    assign read_table[37] = request_drop_count;
    assign read_table[38] = 32'd0;
    assign read_table[39] = 32'd0;

    genvar entry;
    generate
        for (entry = 40; entry < 64; entry = entry + 1) begin : snapshot_slots
            if ((entry >= 40 && entry <= 53 && entry != 45) || (entry >= 56 && entry <= 60)) begin : counter
                assign read_table[entry] = snapshot_word[entry < 56 ? entry - 38 : entry - 40];
            end else begin : unused
                assign read_table[entry] = 32'd0;
            end
        end
    endgenerate

    // COMMAND SEQUENCER
    localparam [3:0] STATE_IDLE   = 4'd0;
    localparam [3:0] STATE_DECODE = 4'd1;
    localparam [3:0] STATE_READ   = 4'd2;
    localparam [3:0] STATE_CHECK  = 4'd3;
    localparam [3:0] STATE_RANGE  = 4'd4;
    localparam [3:0] STATE_WRITE  = 4'd5;
    localparam [3:0] STATE_SETTLE = 4'd6;
    localparam [3:0] STATE_CLEAR  = 4'd7;
    localparam [3:0] STATE_DONE   = 4'd8;
    localparam [3:0] STATE_FETCH  = 4'd9;

    reg [3:0]  state;
    reg [7:0]  opcode;
    reg        address_ok;
    reg [31:0] mask;
    reg [31:0] write_data;
    reg        last;
    reg        after_write;
    reg        register_exists;
    reg [1:0]  register_access;
    reg [1:0]  register_domain;
    reg [31:0] register_mask;
    reg        buffer_access;
    reg        flash_register;
    reg [2:0]  register_range;
    reg        mdio_register;
    reg        proc_setting;
    reg [31:0] old_value;
    reg [31:0] new_value;
    reg [31:0] response_value;
    reg [7:0]  status;
    reg        settings_dirty;
    reg        bcr_dirty;
    reg        commit_after_reset;
    reg        reboot_armed;
    reg        reboot_start;
    reg        phy_reset_start;
    reg        phy_reset_pending;   // from the end of the request to the end of the pulse
    wire       phy_reset_pulse;
    reg        phy_reset_pulse_last;
    reg        clear_settings_done;
    reg        clear_bunch_done;
    reg        clear_proc_lost;
    reg [1:0]  clear_snapshots;

    wire is_write      = opcode == OPCODE_WRITE || opcode == OPCODE_MODIFY;
    wire flash_blocked = flash_busy && ((is_write && flash_register) || buffer_access);

    // A write that would cut the register bus off is refused, because no later request could
    // undo it. Management writes: loopback, power-down, isolate or no auto-negotiation in
    // register 0, a selector other than IEEE 802.3 in register 4, and a test mode, a manual
    // master or slave setting or no 1000BASE-T full duplex in register 9. Address overrides:
    // a group MAC address, and an IP address that a host cannot send to.
    wire mdio_stops_link = new_value[28] &&
                           ((new_value[20:16] == 5'd0 && (new_value[14] || new_value[11] ||
                                                          new_value[10] || !new_value[12])) ||
                            (new_value[20:16] == 5'd4 && new_value[4:0] != 5'b00001) ||
                            (new_value[20:16] == 5'd9 && (new_value[15:12] != 4'd0 ||
                                                          !new_value[9])));
    wire address_unreachable = new_value != 32'd0 &&
                               (new_value[31:24] == 8'd0 || new_value[31:24] == 8'd127 ||
                                new_value[31:28] >= 4'hE);
    wire cuts_bus_off = (mdio_register && mdio_stops_link) ||
                        (index == MAC_HIGH && new_value[8]) ||
                        (index == IP_ADDRESS && address_unreachable);

    wire [31:0] present  = old_value | buffer_hold;
    wire [31:0] modified = opcode == OPCODE_MODIFY ? (present & ~mask) | (write_data & mask) : write_data;

    // write 1 to clear, with a hardware set in the same cycle winning
    reg  [16:0] sticky_clear;
    reg  [19:0] row_errors_clear;
    reg         counters_clear;
    reg         main_lock_last, proc_state_last, bunch_state_last;

    // A proc reset forces BUSY asynchronously and holds the status link, so its BUSY is
    // marked here when eth sees the reset.
    wire proc_reset_seen = proc_state_sync && !proc_state_last;

    wire [16:0] sticky_hardware = sticky_taken |
                                  {count_rx_error, 11'd0, proc_reset_seen,
                                   bunch_state_sync && !bunch_state_last,
                                   proc_reset_seen,
                                   main_lock_last && !main_lock_sync, 1'b0};

    // The attributes follow the index in every cycle. The index is held from the take to
    // the response, so they are valid from the decode cycle on and the read select from the
    // fetch cycle on.
    always @(posedge clk_eth) begin
        register_exists <= address_ok && exists;
        register_access <= access;
        register_domain <= domain;
        register_mask   <= width_mask;
        buffer_access   <= index[9:6] == FLASH_BUFFER[9:6];
        flash_register  <= index[9:6] == FLASH_BUFFER[9:6] || index == FLASH_ADDRESS || index == FLASH_COMMAND;
        proc_setting    <= index[9:4] == 6'h04 && index != BCR_VALUE;
        read_slot       <= slot;
        read_select     <= 64'd1 << read_slot;
        read_buffer     <= index[9:6] == FLASH_BUFFER[9:6];
        register_range  <= range_rule;
        mdio_register   <= index == MDIO_ACCESS;
    end

    always @(posedge clk_eth or posedge rst_eth)
        if (rst_eth) begin
            state                <= STATE_IDLE;
            opcode               <= 8'd0;
            index                <= 10'd0;
            address_ok           <= 1'b0;
            mask                 <= 32'd0;
            write_data           <= 32'd0;
            last                 <= 1'b0;
            after_write          <= 1'b0;
            old_value            <= 32'd0;
            new_value            <= 32'd0;
            response_value       <= 32'd0;
            status               <= STATUS_DONE;
            reg_done             <= 1'b0;
            reg_status           <= 8'd0;
            reg_read_data        <= 32'd0;
            mac_high             <= 16'd0;
            mac_low              <= 32'd0;
            mac_override         <= 48'd0;
            ip_override          <= 32'd0;
            readout_mac_high     <= 16'd0;
            readout_mac_low      <= 32'd0;
            readout_ip_value     <= 32'd0;
            readout_port_value   <= 16'd0;
            reset_hold           <= 8'd0;
            phy_control          <= 1'b0;
            mdio_start           <= 1'b0;
            mdio_command         <= 27'd0;
            seed_threshold_value <= RESET_IMAGE[168:157];
            frame_phase_value    <= RESET_IMAGE[156:152];
            bcr_value_value      <= 12'd0;
            link_enable_value    <= RESET_IMAGE[151:132];
            accept_latency_value <= RESET_IMAGE[131:123];
            ttype_timeout_value  <= RESET_IMAGE[122:107];
            ttype_default_value  <= RESET_IMAGE[106:99];
            busy_events_value    <= RESET_IMAGE[98:94];
            busy_words_on_value  <= RESET_IMAGE[93:82];
            busy_words_off_value <= RESET_IMAGE[81:70];
            jet_cap_value        <= RESET_IMAGE[69:66];
            readout_mode_value   <= RESET_IMAGE[65:64];
            source_id_value      <= 32'd0;
            run_number_value     <= 32'd0;
            flash_address        <= 24'd0;
            flash_start          <= 1'b0;
            flash_command        <= 3'd0;
            buffer_write         <= 1'b0;
            buffer_write_data    <= 32'd0;
            sticky_clear         <= 17'd0;
            row_errors_clear     <= 20'd0;
            counters_clear       <= 1'b0;
            settings_dirty       <= 1'b0;
            bcr_dirty            <= 1'b0;
            settings_commit      <= 1'b0;
            bcr_commit           <= 1'b0;
            commit_after_reset   <= 1'b1;
            settings_clear_start <= 1'b0;
            bunch_clear_start    <= 1'b0;
            reboot_armed         <= 1'b0;
            reboot_start         <= 1'b0;
            phy_reset_start      <= 1'b0;
            phy_reset_pending    <= 1'b0;
            phy_reset_pulse_last <= 1'b0;
            clear_settings_done  <= 1'b0;
            clear_bunch_done     <= 1'b0;
            clear_proc_lost      <= 1'b0;
            clear_snapshots      <= 2'd0;
        end else begin
            reg_done             <= 1'b0;
            mdio_start           <= 1'b0;
            flash_start          <= 1'b0;
            buffer_write         <= 1'b0;
            sticky_clear         <= 17'd0;
            row_errors_clear     <= 20'd0;
            counters_clear       <= 1'b0;
            settings_commit      <= commit_after_reset;
            bcr_commit           <= commit_after_reset;
            commit_after_reset   <= 1'b0;
            settings_clear_start <= 1'b0;
            bunch_clear_start    <= 1'b0;
            reboot_start         <= 1'b0;
            phy_reset_start      <= 1'b0;
            phy_reset_pulse_last <= phy_reset_pulse;

            if (phy_reset_pulse_last && !phy_reset_pulse) begin
                phy_control       <= 1'b0;
                phy_reset_pending <= 1'b0;
            end

            case (state)
                // TAKE A COMMAND
                STATE_IDLE:
                    if (reg_request && !reg_done) begin
                        opcode      <= reg_opcode;
                        index       <= reg_address[11:2];
                        address_ok  <= reg_address[31:12] == 20'd0 && reg_address[1:0] == 2'd0;
                        mask        <= reg_mask;
                        write_data  <= reg_write_data;
                        last        <= reg_last;
                        after_write <= 1'b0;
                        state       <= STATE_DECODE;
                    end

                // DECODE
                STATE_DECODE:
                    state <= STATE_FETCH;

                STATE_FETCH:
                    state <= STATE_READ;

                // READ, ALSO AFTER A WRITE
                STATE_READ: begin
                    old_value <= read_value;
                    state     <= after_write ? STATE_DONE : STATE_CHECK;
                end

                // STATUS
                // The range check has a cycle of its own, after the new value is registered.
                STATE_CHECK: begin
                    new_value      <= modified & register_mask;
                    response_value <= present;
                    state          <= STATE_DONE;
                    if (opcode != OPCODE_READ && !is_write)
                        status <= STATUS_OPCODE;
                    else if (!register_exists)
                        status <= STATUS_ADDRESS;
                    else if (is_write && register_access == ACCESS_RO)
                        status <= STATUS_READ_ONLY;
                    else if ((register_domain == DOMAIN_PROC && proc_down) ||
                             (register_domain == DOMAIN_BUNCH && bunch_down))
                        status <= STATUS_RESET;
                    else if (flash_blocked)
                        status <= STATUS_FLASH;
                    else begin
                        status <= STATUS_DONE;
                        if (is_write)
                            state <= STATE_RANGE;
                    end
                end

                // A management frame under way finishes before the next one starts, so a write
                // to MDIO_ACCESS can wait here for up to 33 us.
                STATE_RANGE:
                    if (!in_range(register_range, new_value[11:0]) || cuts_bus_off) begin
                        status <= STATUS_RANGE;
                        state  <= STATE_DONE;
                    end else if (!mdio_register || !mdio_busy) begin
                        state <= STATE_WRITE;
                    end

                // WRITE
                STATE_WRITE: begin
                    after_write <= 1'b1;
                    state       <= STATE_SETTLE;
                    if (buffer_access) begin
                        buffer_write      <= 1'b1;
                        buffer_write_data <= new_value;
                    end
                    if (proc_setting)
                        settings_dirty <= 1'b1;
                    if (index == BCR_VALUE)
                        bcr_dirty <= 1'b1;
                    case (index)
                        MAC_HIGH:         mac_high <= new_value[15:0];
                        MAC_LOW: begin
                            mac_low      <= new_value;
                            mac_override <= {mac_high, new_value};
                        end
                        IP_ADDRESS:       ip_override <= new_value;
                        READOUT_MAC_HIGH: readout_mac_high <= new_value[15:0];
                        READOUT_MAC_LOW:  readout_mac_low <= new_value;
                        READOUT_IP:       readout_ip_value <= new_value;
                        READOUT_PORT:     readout_port_value <= new_value[15:0];
                        COMMAND: begin
                            if (new_value[1])
                                reboot_armed <= 1'b1;
                            if (new_value[0]) begin
                                counters_clear       <= 1'b1;
                                settings_clear_start <= settings_ready;
                                bunch_clear_start    <= bunch_ready;
                                clear_settings_done  <= !settings_ready;
                                clear_proc_lost      <= !settings_ready;
                                clear_bunch_done     <= !bunch_ready;
                                clear_snapshots      <= 2'd0;
                                state                <= STATE_CLEAR;
                            end
                        end
                        RESET:            reset_hold <= new_value[7:0];
                        PHY_CONTROL:
                            if (!phy_reset_pending)
                                phy_control <= new_value[0];
                        MDIO_ACCESS: begin
                            mdio_command <= {new_value[28], new_value[25:0]};
                            mdio_start   <= 1'b1;
                        end
                        SEED_THRESHOLD:   seed_threshold_value <= new_value[11:0];
                        FRAME_PHASE:      frame_phase_value <= new_value[4:0];
                        BCR_VALUE:        bcr_value_value <= new_value[11:0];
                        LINK_ENABLE:      link_enable_value <= new_value[19:0];
                        ACCEPT_LATENCY:   accept_latency_value <= new_value[8:0];
                        TTYPE_TIMEOUT:    ttype_timeout_value <= new_value[15:0];
                        TTYPE_DEFAULT:    ttype_default_value <= new_value[7:0];
                        BUSY_EVENTS:      busy_events_value <= new_value[4:0];
                        BUSY_WORDS_ON:    busy_words_on_value <= new_value[11:0];
                        BUSY_WORDS_OFF:   busy_words_off_value <= new_value[11:0];
                        JET_CAP:          jet_cap_value <= new_value[3:0];
                        READOUT_MODE:     readout_mode_value <= new_value[1:0];
                        SOURCE_ID:        source_id_value <= new_value;
                        RUN_NUMBER:       run_number_value <= new_value;
                        STICKY:           sticky_clear <= new_value[16:0];
                        ROW_ERRORS:       row_errors_clear <= new_value[19:0];
                        FLASH_ADDRESS:    flash_address <= new_value[23:0];
                        FLASH_COMMAND: begin
                            flash_start   <= 1'b1;
                            flash_command <= new_value[2:0];
                        end
                        default:          ;
                    endcase
                end

                // COUNTER CLEAR
                // The clear completes when every count read later is from after it. A domain
                // that is or goes into reset needs no wait, because its reset clears its counts.
                STATE_CLEAR: begin
                    if (!settings_ready) begin
                        clear_settings_done <= 1'b1;
                        clear_proc_lost     <= 1'b1;
                    end else if (settings_clear_acknowledged)
                        clear_settings_done <= 1'b1;
                    if (!bunch_ready || bunch_clear_acknowledged)
                        clear_bunch_done <= 1'b1;
                    if (clear_settings_done && clear_bunch_done && snapshot_taken && clear_snapshots != 2'd2)
                        clear_snapshots <= clear_snapshots + 2'd1;
                    if (clear_settings_done && clear_bunch_done && (clear_snapshots == 2'd2 || clear_proc_lost)) begin
                        old_value <= 32'd0;
                        state     <= STATE_DONE;
                    end
                end

                // The write takes effect at the end of this cycle. The read after it passes
                // the decode cycle again, which reloads the buffer register.
                STATE_SETTLE:
                    state <= STATE_DECODE;

                // RESPOND
                default: begin
                    reg_done      <= 1'b1;
                    reg_status    <= status;
                    reg_read_data <= status != STATUS_DONE ? 32'd0 :
                                     opcode == OPCODE_WRITE ? present : response_value;
                    state         <= STATE_IDLE;
                    // RESET bit 6 and PHY_CONTROL bit 0 end by themselves, because each holds
                    // the path of every later request.
                    if (last) begin
                        if (phy_control && !phy_reset_pending) begin
                            phy_reset_start   <= 1'b1;
                            phy_reset_pending <= 1'b1;
                        end
                        reboot_start    <= reboot_armed;
                        reboot_armed    <= 1'b0;
                        settings_commit <= settings_dirty;
                        bcr_commit      <= bcr_dirty;
                        settings_dirty  <= 1'b0;
                        bcr_dirty       <= 1'b0;
                        reset_hold[6]   <= 1'b0;
                    end
                end
            endcase
        end

    // STICKY BITS AND COUNTERS
    always @(posedge clk_eth or posedge rst_eth)
        if (rst_eth) begin
            main_lock_last     <= 1'b0;
            proc_state_last    <= 1'b1;
            bunch_state_last   <= 1'b1;
            sticky             <= 17'h00001;
            row_errors         <= 20'd0;
            rx_frame_count     <= 32'd0;
            rx_error_count     <= 32'd0;
            rx_drop_count      <= 32'd0;
            request_drop_count <= 32'd0;
            datagram_count     <= 32'd0;
        end else begin
            main_lock_last   <= main_lock_sync;
            proc_state_last  <= proc_state_sync;
            bunch_state_last <= bunch_state_sync;

            sticky     <= (sticky & ~sticky_clear) | sticky_hardware;
            row_errors <= (row_errors & ~row_errors_clear) | row_errors_taken;

            rx_frame_count     <= (counters_clear ? 32'd0 : rx_frame_count)     + {31'd0, count_rx_frame};
            rx_error_count     <= (counters_clear ? 32'd0 : rx_error_count)     + {31'd0, count_rx_error};
            rx_drop_count      <= (counters_clear ? 32'd0 : rx_drop_count)      + {31'd0, count_rx_drop};
            request_drop_count <= (counters_clear ? 32'd0 : request_drop_count) + {31'd0, count_request_drop};
            datagram_count     <= (counters_clear ? 32'd0 : datagram_count)     + {31'd0, count_datagram_sent};
        end

    // PHY RESET AND REBOOT
    reg [20:0] phy_timer;
    wire       reboot_pulse;

    // The PHY reset and the reboot start 1 ms after the request that asked for them, once its
    // response has left through the PHY. That response leaves within tens of microseconds.
    delayed_pulse #(.WIDTH(21)) phy_reset_sequence (
        .clk   (clk_eth),
        .rst   (rst_eth),
        .start (phy_reset_start),
        .delay ({4'd0, PHY_RESET_WAIT}),
        .length(PHY_RESET_CYCLES),
        .pulse (phy_reset_pulse)
    );

    delayed_pulse #(.WIDTH(17)) reboot_sequence (
        .clk   (clk_eth),
        .rst   (rst_eth),
        .start (reboot_start),
        .delay (REBOOT_DELAY),
        .length(REBOOT_PULSE),
        .pulse (reboot_pulse)
    );

    always @(posedge clk_eth or posedge rst_eth)
        if (rst_eth) begin
            phy_timer   <= PHY_RESET_CYCLES;
            phy_reset_n <= 1'b0;
            reconfig_n  <= 1'b1;
        end else begin
            if (phy_timer != 21'd0)
                phy_timer <= phy_timer - 21'd1;
            phy_reset_n <= phy_timer == 21'd0 && !phy_reset_pulse;
            reconfig_n  <= !reboot_pulse;
        end

endmodule
