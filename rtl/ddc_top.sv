// ============================================================================
// ddc_top.sv  --  die-to-database comparator of one sensor channel
// ============================================================================

module ddc_top (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         db_valid,
    output logic         db_ready,
    input  logic [63:0]  db_data,
    input  logic         db_swath_start,
    input  logic [2:0]   db_zone,

    input  logic         cap_valid,
    output logic         cap_ready,
    input  logic [79:0]  cap_data,
    input  logic         cap_swath_start,

    output logic         defect_valid,
    output logic         defect_row_start,
    output logic         defect_swath_start,
    output logic [135:0] defect_data,

    input  logic         pclk,
    input  logic         presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         test_mode,
    input  logic         scan_enable,
    input  logic [35:0]  scan_in,
    output logic [35:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Compute reset
    // ------------------------------------------------------------------------

    logic compute_rst_n;

    ddc_reset_sync u_reset_sync (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_in_n  (rst_n),
        .reset_out_n (compute_rst_n)
    );

    // defect_valid leaves on the east edge, far from the synchroniser above,
    // so it is gated by a second synchroniser of rst_n beside the output
    logic output_rst_n;

    ddc_reset_sync u_output_reset_sync (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_in_n  (rst_n),
        .reset_out_n (output_rst_n)
    );

    // The synchronised reset reaches every unit one register later, so that
    // its tree spans the die in a cycle of its own. The west strip, the east
    // strip, each lane and each tile have a register of their own, placed
    // beside what they reset, and all of them release in the same cycle. The
    // port readies also take the synchroniser's output, and defect_valid its
    // twin's, so they still drop in the first cycle of a reset.
    //
    // The east and lane registers are themselves the far end of a crossing
    // from the synchroniser, so they have no crossing instance. Its two ranks,
    // and a matching stage in the west, would move every unit's reset past
    // the fourth edge.
    logic       unit_rst_n;
    logic       east_rst_n;
    logic [7:0] lane_rst_n;
    logic [7:0] tile_rst_n;

    ddc_reset_stage u_west_reset (
        .clk         (clk),
        .reset_in_n  (compute_rst_n),
        .reset_out_n (unit_rst_n)
    );

    ddc_reset_stage u_east_reset (
        .clk         (clk),
        .reset_in_n  (compute_rst_n),
        .reset_out_n (east_rst_n)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
        ddc_reset_stage u_lane_reset (
            .clk         (clk),
            .reset_in_n  (compute_rst_n),
            .reset_out_n (lane_rst_n[lane])
        );
    end

    for (genvar tile = 0; tile < 8; tile++) begin : g_tile_reset
        ddc_reset_stage u_tile_reset (
            .clk         (clk),
            .reset_in_n  (compute_rst_n),
            .reset_out_n (tile_rst_n[tile])
        );
    end

    logic db_ready_unit;
    logic cap_ready_unit;

    logic defect_valid_unit;
    logic defect_row_start_unit;
    logic defect_swath_start_unit;

    // The output stage's reset comes a cycle after the synchroniser's, so
    // its flags are gated with defect_valid or they leave one beat alone
    assign db_ready           = db_ready_unit & compute_rst_n;
    assign cap_ready          = cap_ready_unit & compute_rst_n;
    assign defect_valid       = defect_valid_unit & output_rst_n;
    assign defect_row_start   = defect_row_start_unit & output_rst_n;
    assign defect_swath_start = defect_swath_start_unit & output_rst_n;

    // The top's own chains are stitched after synthesis
    assign scan_out[35:32] = 4'b0000;

    // ------------------------------------------------------------------------
    // Registers and kernel table
    // ------------------------------------------------------------------------

    logic        request_valid;
    logic        request_write;
    logic [11:0] request_address;
    logic [31:0] request_wdata;
    logic        response_valid;
    logic [31:0] response_rdata;
    logic        response_error;

    logic        run;
    logic        commit_pending;
    logic        commit_taken;
    logic [11:0] sw_height;
    logic [11:0] sw_gain;
    logic [11:0] sw_flare;
    logic [15:0] sw_edge;
    logic [11:0] sw_floor;
    logic [31:0] sw_threshold;
    logic        pipeline_idle;
    logic        db_framing_error;
    logic        cap_framing_error;
    logic        cap_swath_dropped;

    logic        table_read;
    logic        table_write;
    logic [7:0]  table_address;
    logic [63:0] table_wdata;
    logic        table_done;
    logic [63:0] table_rdata;

    logic        fetch_read;
    logic [7:0]  fetch_address;
    logic [63:0] fetch_data;

    ddc_apb_bridge u_apb (
        .pclk            (pclk),
        .presetn         (presetn),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .clk             (clk),
        .rst_n           (unit_rst_n),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .response_valid  (response_valid),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .test_mode       (test_mode),
        .scan_enable     (scan_enable)
    );

    ddc_regs u_regs (
        .clk               (clk),
        .rst_n             (unit_rst_n),
        .scan_enable       (scan_enable),
        .request_valid     (request_valid),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .response_valid    (response_valid),
        .response_rdata    (response_rdata),
        .response_error    (response_error),
        .run               (run),
        .commit_pending    (commit_pending),
        .sw_height         (sw_height),
        .sw_gain           (sw_gain),
        .sw_flare          (sw_flare),
        .sw_edge           (sw_edge),
        .sw_floor          (sw_floor),
        .sw_threshold      (sw_threshold),
        .commit_taken      (commit_taken),
        .pipeline_idle     (pipeline_idle),
        .db_framing_error  (db_framing_error),
        .cap_framing_error (cap_framing_error),
        .cap_swath_dropped (cap_swath_dropped),
        .table_read        (table_read),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_wdata       (table_wdata),
        .table_done        (table_done),
        .table_rdata       (table_rdata)
    );

    ddc_kernel_table u_kernel_table (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .fetch_read    (fetch_read),
        .fetch_address (fetch_address),
        .fetch_data    (fetch_data),
        .table_read    (table_read),
        .table_write   (table_write),
        .table_address (table_address),
        .table_wdata   (table_wdata),
        .table_done    (table_done),
        .table_rdata   (table_rdata)
    );

    // ------------------------------------------------------------------------
    // Input stages
    // ------------------------------------------------------------------------

    logic [11:0] active_height;
    logic [11:0] active_gain;
    logic [11:0] active_flare;
    logic [15:0] active_edge;
    logic [11:0] active_floor;
    logic [31:0] active_threshold;

    // Far ends of the crossings
    logic [11:0] east_active_height;
    logic [15:0] east_active_edge;
    logic [11:0] east_active_floor;
    logic [31:0] east_active_threshold;
    logic        east_queue_write;
    logic [79:0] east_queue_data;
    logic        west_queue_read;

    logic        match_valid;
    logic [11:0] match_height;
    logic        match_pop;
    logic        queue_write;
    logic [79:0] queue_data;
    logic        queue_read;
    logic        db_busy;
    logic        cap_busy;

    logic        beat_valid;
    logic        beat_row_start;
    logic        beat_swath_start;
    logic [6:0]  beat_column;
    logic [63:0] beat_data;
    logic [2:0]  beat_zone;
    logic        beat_fetch;
    logic        beat_bank;

    ddc_db_input u_db_input (
        .clk              (clk),
        .rst_n            (unit_rst_n),
        .scan_enable      (scan_enable),
        .db_valid         (db_valid),
        .db_ready         (db_ready_unit),
        .db_data          (db_data),
        .db_swath_start   (db_swath_start),
        .db_zone          (db_zone),
        .run              (run),
        .commit_pending   (commit_pending),
        .commit_taken     (commit_taken),
        .sw_height        (sw_height),
        .sw_gain          (sw_gain),
        .sw_flare         (sw_flare),
        .sw_edge          (sw_edge),
        .sw_floor         (sw_floor),
        .sw_threshold     (sw_threshold),
        .db_framing_error (db_framing_error),
        .active_height    (active_height),
        .active_gain      (active_gain),
        .active_flare     (active_flare),
        .active_edge      (active_edge),
        .active_floor     (active_floor),
        .active_threshold (active_threshold),
        .match_valid      (match_valid),
        .match_height     (match_height),
        .match_pop        (match_pop),
        .queue_write      (queue_write),
        .beat_valid       (beat_valid),
        .beat_row_start   (beat_row_start),
        .beat_swath_start (beat_swath_start),
        .beat_column      (beat_column),
        .beat_data        (beat_data),
        .beat_zone        (beat_zone),
        .beat_fetch       (beat_fetch),
        .beat_bank        (beat_bank),
        .busy             (db_busy)
    );

    ddc_cap_input u_cap_input (
        .clk               (clk),
        .rst_n             (unit_rst_n),
        .scan_enable       (scan_enable),
        .cap_valid         (cap_valid),
        .cap_ready         (cap_ready_unit),
        .cap_data          (cap_data),
        .cap_swath_start   (cap_swath_start),
        .match_valid       (match_valid),
        .match_height      (match_height),
        .match_pop         (match_pop),
        .queue_write       (queue_write),
        .queue_data        (queue_data),
        .queue_read        (west_queue_read),
        .cap_framing_error (cap_framing_error),
        .cap_swath_dropped (cap_swath_dropped),
        .busy              (cap_busy)
    );

    assign pipeline_idle = ~db_busy & ~cap_busy;

    // ------------------------------------------------------------------------
    // Row delays and feeders
    // ------------------------------------------------------------------------

    logic [255:0] delay_read_data;
    logic         delay_write_enable;
    logic [6:0]   delay_write_address;
    logic [255:0] delay_write_data;

    logic         col_valid;
    logic         col_row_start;
    logic         col_swath_start;
    logic [319:0] col_data;
    logic [11:0]  cfg_gain;
    logic [11:0]  cfg_flare;

    ddc_row_delay u_row_delay (
        .clk           (clk),
        .read_enable   (beat_valid),
        .read_address  (beat_column),
        .read_data     (delay_read_data),
        .write_enable  (delay_write_enable),
        .write_address (delay_write_address),
        .write_data    (delay_write_data)
    );

    ddc_feeder u_feeder (
        .clk                 (clk),
        .rst_n               (unit_rst_n),
        .scan_enable         (scan_enable),
        .beat_valid          (beat_valid),
        .beat_row_start      (beat_row_start),
        .beat_swath_start    (beat_swath_start),
        .beat_column         (beat_column),
        .beat_data           (beat_data),
        .active_gain         (active_gain),
        .active_flare        (active_flare),
        .delay_read_data     (delay_read_data),
        .delay_write_enable  (delay_write_enable),
        .delay_write_address (delay_write_address),
        .delay_write_data    (delay_write_data),
        .col_valid           (col_valid),
        .col_row_start       (col_row_start),
        .col_swath_start     (col_swath_start),
        .col_data            (col_data),
        .cfg_gain            (cfg_gain),
        .cfg_flare           (cfg_flare)
    );

    // ------------------------------------------------------------------------
    // Kernel fetch
    // ------------------------------------------------------------------------

    logic [7:0]  coef_write;
    logic        coef_bank;
    logic [1:0]  coef_word;
    logic [63:0] coef_data;

    ddc_kernel_fetch u_kernel_fetch (
        .clk            (clk),
        .rst_n          (unit_rst_n),
        .scan_enable    (scan_enable),
        .beat_valid     (beat_valid),
        .beat_row_start (beat_row_start),
        .beat_zone      (beat_zone),
        .beat_fetch     (beat_fetch),
        .beat_bank      (beat_bank),
        .fetch_read     (fetch_read),
        .fetch_address  (fetch_address),
        .fetch_data     (fetch_data),
        .coef_write     (coef_write),
        .coef_bank      (coef_bank),
        .coef_word      (coef_word),
        .coef_data      (coef_data)
    );

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------

    logic [7:0]  pred_valid;
    logic [7:0]  pred_swath_start;
    logic [95:0] pred_data;

    // The shared inputs of a row reach its first tile (0 and 4, beside the
    // west strip) from the feeder and the kernel fetch, and every further
    // tile from the feedthroughs of the tile before it in the row, so that no
    // top net runs along the row (specification, section 8.2). The last
    // tile's feedthroughs are left open.
    logic [7:0]        tile_col_valid;
    logic [7:0]        tile_col_row_start;
    logic [7:0]        tile_col_swath_start;
    logic [7:0]        tile_coef_bank;
    logic [7:0][1:0]   tile_coef_word;
    logic [7:0][63:0]  tile_coef_data;
    logic [7:0][11:0]  tile_cfg_gain;
    logic [7:0][11:0]  tile_cfg_flare;

    logic [7:0]        thru_col_valid;
    logic [7:0]        thru_col_row_start;
    logic [7:0]        thru_col_swath_start;
    logic [7:0]        thru_coef_bank;
    logic [7:0][1:0]   thru_coef_word;
    logic [7:0][63:0]  thru_coef_data;
    logic [7:0][11:0]  thru_cfg_gain;
    logic [7:0][11:0]  thru_cfg_flare;

    for (genvar tile = 0; tile < 8; tile++) begin : g_tile_feed
        if (tile % 4 == 0) begin : g_first
            assign tile_col_valid[tile]       = col_valid;
            assign tile_col_row_start[tile]   = col_row_start;
            assign tile_col_swath_start[tile] = col_swath_start;
            assign tile_coef_bank[tile]       = coef_bank;
            assign tile_coef_word[tile]       = coef_word;
            assign tile_coef_data[tile]       = coef_data;
            assign tile_cfg_gain[tile]        = cfg_gain;
            assign tile_cfg_flare[tile]       = cfg_flare;
        end else begin : g_next
            assign tile_col_valid[tile]       = thru_col_valid[tile - 1];
            assign tile_col_row_start[tile]   = thru_col_row_start[tile - 1];
            assign tile_col_swath_start[tile] = thru_col_swath_start[tile - 1];
            assign tile_coef_bank[tile]       = thru_coef_bank[tile - 1];
            assign tile_coef_word[tile]       = thru_coef_word[tile - 1];
            assign tile_coef_data[tile]       = thru_coef_data[tile - 1];
            assign tile_cfg_gain[tile]        = thru_cfg_gain[tile - 1];
            assign tile_cfg_flare[tile]       = thru_cfg_flare[tile - 1];
        end
    end

    ddc_tile u_tile_0 (
        .clk                  (clk),
        .rst_n                (tile_rst_n[0]),
        .col_valid            (tile_col_valid[0]),
        .col_row_start        (tile_col_row_start[0]),
        .col_swath_start      (tile_col_swath_start[0]),
        .col_data             (col_data[39:0]),
        .coef_write           (coef_write[0]),
        .coef_bank            (tile_coef_bank[0]),
        .coef_word            (tile_coef_word[0]),
        .coef_data            (tile_coef_data[0]),
        .cfg_gain             (tile_cfg_gain[0]),
        .cfg_flare            (tile_cfg_flare[0]),
        .pred_valid           (pred_valid[0]),
        .pred_swath_start     (pred_swath_start[0]),
        .pred_data            (pred_data[11:0]),
        .col_valid_thru       (thru_col_valid[0]),
        .col_row_start_thru   (thru_col_row_start[0]),
        .col_swath_start_thru (thru_col_swath_start[0]),
        .coef_bank_thru       (thru_coef_bank[0]),
        .coef_word_thru       (thru_coef_word[0]),
        .coef_data_thru       (thru_coef_data[0]),
        .cfg_gain_thru        (thru_cfg_gain[0]),
        .cfg_flare_thru       (thru_cfg_flare[0]),
        .scan_enable          (scan_enable),
        .scan_in              (scan_in[3:0]),
        .scan_out             (scan_out[3:0])
    );

    ddc_tile u_tile_1 (
        .clk                  (clk),
        .rst_n                (tile_rst_n[1]),
        .col_valid            (tile_col_valid[1]),
        .col_row_start        (tile_col_row_start[1]),
        .col_swath_start      (tile_col_swath_start[1]),
        .col_data             (col_data[79:40]),
        .coef_write           (coef_write[1]),
        .coef_bank            (tile_coef_bank[1]),
        .coef_word            (tile_coef_word[1]),
        .coef_data            (tile_coef_data[1]),
        .cfg_gain             (tile_cfg_gain[1]),
        .cfg_flare            (tile_cfg_flare[1]),
        .pred_valid           (pred_valid[1]),
        .pred_swath_start     (pred_swath_start[1]),
        .pred_data            (pred_data[23:12]),
        .col_valid_thru       (thru_col_valid[1]),
        .col_row_start_thru   (thru_col_row_start[1]),
        .col_swath_start_thru (thru_col_swath_start[1]),
        .coef_bank_thru       (thru_coef_bank[1]),
        .coef_word_thru       (thru_coef_word[1]),
        .coef_data_thru       (thru_coef_data[1]),
        .cfg_gain_thru        (thru_cfg_gain[1]),
        .cfg_flare_thru       (thru_cfg_flare[1]),
        .scan_enable          (scan_enable),
        .scan_in              (scan_in[7:4]),
        .scan_out             (scan_out[7:4])
    );

    ddc_tile u_tile_2 (
        .clk                  (clk),
        .rst_n                (tile_rst_n[2]),
        .col_valid            (tile_col_valid[2]),
        .col_row_start        (tile_col_row_start[2]),
        .col_swath_start      (tile_col_swath_start[2]),
        .col_data             (col_data[119:80]),
        .coef_write           (coef_write[2]),
        .coef_bank            (tile_coef_bank[2]),
        .coef_word            (tile_coef_word[2]),
        .coef_data            (tile_coef_data[2]),
        .cfg_gain             (tile_cfg_gain[2]),
        .cfg_flare            (tile_cfg_flare[2]),
        .pred_valid           (pred_valid[2]),
        .pred_swath_start     (pred_swath_start[2]),
        .pred_data            (pred_data[35:24]),
        .col_valid_thru       (thru_col_valid[2]),
        .col_row_start_thru   (thru_col_row_start[2]),
        .col_swath_start_thru (thru_col_swath_start[2]),
        .coef_bank_thru       (thru_coef_bank[2]),
        .coef_word_thru       (thru_coef_word[2]),
        .coef_data_thru       (thru_coef_data[2]),
        .cfg_gain_thru        (thru_cfg_gain[2]),
        .cfg_flare_thru       (thru_cfg_flare[2]),
        .scan_enable          (scan_enable),
        .scan_in              (scan_in[11:8]),
        .scan_out             (scan_out[11:8])
    );

    ddc_tile u_tile_3 (
        .clk                  (clk),
        .rst_n                (tile_rst_n[3]),
        .col_valid            (tile_col_valid[3]),
        .col_row_start        (tile_col_row_start[3]),
        .col_swath_start      (tile_col_swath_start[3]),
        .col_data             (col_data[159:120]),
        .coef_write           (coef_write[3]),
        .coef_bank            (tile_coef_bank[3]),
        .coef_word            (tile_coef_word[3]),
        .coef_data            (tile_coef_data[3]),
        .cfg_gain             (tile_cfg_gain[3]),
        .cfg_flare            (tile_cfg_flare[3]),
        .pred_valid           (pred_valid[3]),
        .pred_swath_start     (pred_swath_start[3]),
        .pred_data            (pred_data[47:36]),
        .col_valid_thru       (thru_col_valid[3]),
        .col_row_start_thru   (thru_col_row_start[3]),
        .col_swath_start_thru (thru_col_swath_start[3]),
        .coef_bank_thru       (thru_coef_bank[3]),
        .coef_word_thru       (thru_coef_word[3]),
        .coef_data_thru       (thru_coef_data[3]),
        .cfg_gain_thru        (thru_cfg_gain[3]),
        .cfg_flare_thru       (thru_cfg_flare[3]),
        .scan_enable          (scan_enable),
        .scan_in              (scan_in[15:12]),
        .scan_out             (scan_out[15:12])
    );

    ddc_tile u_tile_4 (
        .clk                  (clk),
        .rst_n                (tile_rst_n[4]),
        .col_valid            (tile_col_valid[4]),
        .col_row_start        (tile_col_row_start[4]),
        .col_swath_start      (tile_col_swath_start[4]),
        .col_data             (col_data[199:160]),
        .coef_write           (coef_write[4]),
        .coef_bank            (tile_coef_bank[4]),
        .coef_word            (tile_coef_word[4]),
        .coef_data            (tile_coef_data[4]),
        .cfg_gain             (tile_cfg_gain[4]),
        .cfg_flare            (tile_cfg_flare[4]),
        .pred_valid           (pred_valid[4]),
        .pred_swath_start     (pred_swath_start[4]),
        .pred_data            (pred_data[59:48]),
        .col_valid_thru       (thru_col_valid[4]),
        .col_row_start_thru   (thru_col_row_start[4]),
        .col_swath_start_thru (thru_col_swath_start[4]),
        .coef_bank_thru       (thru_coef_bank[4]),
        .coef_word_thru       (thru_coef_word[4]),
        .coef_data_thru       (thru_coef_data[4]),
        .cfg_gain_thru        (thru_cfg_gain[4]),
        .cfg_flare_thru       (thru_cfg_flare[4]),
        .scan_enable          (scan_enable),
        .scan_in              (scan_in[19:16]),
        .scan_out             (scan_out[19:16])
    );

    ddc_tile u_tile_5 (
        .clk                  (clk),
        .rst_n                (tile_rst_n[5]),
        .col_valid            (tile_col_valid[5]),
        .col_row_start        (tile_col_row_start[5]),
        .col_swath_start      (tile_col_swath_start[5]),
        .col_data             (col_data[239:200]),
        .coef_write           (coef_write[5]),
        .coef_bank            (tile_coef_bank[5]),
        .coef_word            (tile_coef_word[5]),
        .coef_data            (tile_coef_data[5]),
        .cfg_gain             (tile_cfg_gain[5]),
        .cfg_flare            (tile_cfg_flare[5]),
        .pred_valid           (pred_valid[5]),
        .pred_swath_start     (pred_swath_start[5]),
        .pred_data            (pred_data[71:60]),
        .col_valid_thru       (thru_col_valid[5]),
        .col_row_start_thru   (thru_col_row_start[5]),
        .col_swath_start_thru (thru_col_swath_start[5]),
        .coef_bank_thru       (thru_coef_bank[5]),
        .coef_word_thru       (thru_coef_word[5]),
        .coef_data_thru       (thru_coef_data[5]),
        .cfg_gain_thru        (thru_cfg_gain[5]),
        .cfg_flare_thru       (thru_cfg_flare[5]),
        .scan_enable          (scan_enable),
        .scan_in              (scan_in[23:20]),
        .scan_out             (scan_out[23:20])
    );

    ddc_tile u_tile_6 (
        .clk                  (clk),
        .rst_n                (tile_rst_n[6]),
        .col_valid            (tile_col_valid[6]),
        .col_row_start        (tile_col_row_start[6]),
        .col_swath_start      (tile_col_swath_start[6]),
        .col_data             (col_data[279:240]),
        .coef_write           (coef_write[6]),
        .coef_bank            (tile_coef_bank[6]),
        .coef_word            (tile_coef_word[6]),
        .coef_data            (tile_coef_data[6]),
        .cfg_gain             (tile_cfg_gain[6]),
        .cfg_flare            (tile_cfg_flare[6]),
        .pred_valid           (pred_valid[6]),
        .pred_swath_start     (pred_swath_start[6]),
        .pred_data            (pred_data[83:72]),
        .col_valid_thru       (thru_col_valid[6]),
        .col_row_start_thru   (thru_col_row_start[6]),
        .col_swath_start_thru (thru_col_swath_start[6]),
        .coef_bank_thru       (thru_coef_bank[6]),
        .coef_word_thru       (thru_coef_word[6]),
        .coef_data_thru       (thru_coef_data[6]),
        .cfg_gain_thru        (thru_cfg_gain[6]),
        .cfg_flare_thru       (thru_cfg_flare[6]),
        .scan_enable          (scan_enable),
        .scan_in              (scan_in[27:24]),
        .scan_out             (scan_out[27:24])
    );

    ddc_tile u_tile_7 (
        .clk                  (clk),
        .rst_n                (tile_rst_n[7]),
        .col_valid            (tile_col_valid[7]),
        .col_row_start        (tile_col_row_start[7]),
        .col_swath_start      (tile_col_swath_start[7]),
        .col_data             (col_data[319:280]),
        .coef_write           (coef_write[7]),
        .coef_bank            (tile_coef_bank[7]),
        .coef_word            (tile_coef_word[7]),
        .coef_data            (tile_coef_data[7]),
        .cfg_gain             (tile_cfg_gain[7]),
        .cfg_flare            (tile_cfg_flare[7]),
        .pred_valid           (pred_valid[7]),
        .pred_swath_start     (pred_swath_start[7]),
        .pred_data            (pred_data[95:84]),
        .col_valid_thru       (thru_col_valid[7]),
        .col_row_start_thru   (thru_col_row_start[7]),
        .col_swath_start_thru (thru_col_swath_start[7]),
        .coef_bank_thru       (thru_coef_bank[7]),
        .coef_word_thru       (thru_coef_word[7]),
        .coef_data_thru       (thru_coef_data[7]),
        .cfg_gain_thru        (thru_cfg_gain[7]),
        .cfg_flare_thru       (thru_cfg_flare[7]),
        .scan_enable          (scan_enable),
        .scan_in              (scan_in[31:28]),
        .scan_out             (scan_out[31:28])
    );

    // ------------------------------------------------------------------------
    // Crossings between the strips
    // ------------------------------------------------------------------------

    // Every net between the strips runs from a launch register at the edge of
    // its own strip to a capture register at the edge of the other, with no
    // logic between, and takes two cycles. The settings need no reset, since
    // a compute reset of two cycles flushes their reset values through.

    // Settings
    ddc_crossing #(.WIDTH(12)) u_cross_east_active_height (
        .clk   (clk),
        .rst_n (unit_rst_n),
        .in    (active_height),
        .out   (east_active_height)
    );

    ddc_crossing #(.WIDTH(16)) u_cross_east_active_edge (
        .clk   (clk),
        .rst_n (unit_rst_n),
        .in    (active_edge),
        .out   (east_active_edge)
    );

    ddc_crossing #(.WIDTH(12)) u_cross_east_active_floor (
        .clk   (clk),
        .rst_n (unit_rst_n),
        .in    (active_floor),
        .out   (east_active_floor)
    );

    ddc_crossing #(.WIDTH(32)) u_cross_east_active_threshold (
        .clk   (clk),
        .rst_n (unit_rst_n),
        .in    (active_threshold),
        .out   (east_active_threshold)
    );

    // Captured stream
    ddc_crossing #(.WIDTH(1), .RESET(1'b1)) u_cross_east_queue_write (
        .clk   (clk),
        .rst_n (unit_rst_n),
        .in    (queue_write),
        .out   (east_queue_write)
    );

    ddc_crossing #(.WIDTH(80)) u_cross_east_queue_data (
        .clk   (clk),
        .rst_n (unit_rst_n),
        .in    (queue_data),
        .out   (east_queue_data)
    );

    // Queue reads, returned to the captured input's count
    ddc_crossing #(.WIDTH(1), .RESET(1'b1)) u_cross_west_queue_read (
        .clk   (clk),
        .rst_n (east_rst_n),
        .in    (queue_read),
        .out   (west_queue_read)
    );

    // ------------------------------------------------------------------------
    // Prediction rows and captured queue
    // ------------------------------------------------------------------------

    // Every tile has the same latency, so tile 0 frames all eight predictions
    logic         lane_valid;
    logic         lane_result;
    logic         lane_row_start;
    logic         lane_swath_start;
    logic [287:0] lane_column;
    logic [79:0]  captured;

    ddc_prediction_rows u_prediction_rows (
        .clk              (clk),
        .rst_n            (east_rst_n),
        .scan_enable      (scan_enable),
        .pred_valid       (pred_valid[0]),
        .pred_swath_start (pred_swath_start[0]),
        .pred_data        (pred_data),
        .active_height    (east_active_height),
        .queue_read       (queue_read),
        .lane_valid       (lane_valid),
        .lane_result      (lane_result),
        .lane_row_start   (lane_row_start),
        .lane_swath_start (lane_swath_start),
        .lane_column      (lane_column)
    );

    ddc_captured_queue u_captured_queue (
        .clk         (clk),
        .rst_n       (east_rst_n),
        .scan_enable (scan_enable),
        .write       (east_queue_write),
        .write_data  (east_queue_data),
        .read        (queue_read),
        .read_data   (captured)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [135:0] lane_data;

    ddc_lane u_lane_0 (
        .clk            (clk),
        .rst_n          (lane_rst_n[0]),
        .scan_enable    (scan_enable),
        .column_valid   (lane_valid),
        .column         (lane_column[35:0]),
        .captured       (captured[9:0]),
        .swath_tag      (lane_swath_start),
        .edge_threshold (east_active_edge),
        .floor          (east_active_floor),
        .threshold      (east_active_threshold),
        .result         (lane_data[16:0])
    );

    ddc_lane u_lane_1 (
        .clk            (clk),
        .rst_n          (lane_rst_n[1]),
        .scan_enable    (scan_enable),
        .column_valid   (lane_valid),
        .column         (lane_column[71:36]),
        .captured       (captured[19:10]),
        .swath_tag      (lane_swath_start),
        .edge_threshold (east_active_edge),
        .floor          (east_active_floor),
        .threshold      (east_active_threshold),
        .result         (lane_data[33:17])
    );

    ddc_lane u_lane_2 (
        .clk            (clk),
        .rst_n          (lane_rst_n[2]),
        .scan_enable    (scan_enable),
        .column_valid   (lane_valid),
        .column         (lane_column[107:72]),
        .captured       (captured[29:20]),
        .swath_tag      (lane_swath_start),
        .edge_threshold (east_active_edge),
        .floor          (east_active_floor),
        .threshold      (east_active_threshold),
        .result         (lane_data[50:34])
    );

    ddc_lane u_lane_3 (
        .clk            (clk),
        .rst_n          (lane_rst_n[3]),
        .scan_enable    (scan_enable),
        .column_valid   (lane_valid),
        .column         (lane_column[143:108]),
        .captured       (captured[39:30]),
        .swath_tag      (lane_swath_start),
        .edge_threshold (east_active_edge),
        .floor          (east_active_floor),
        .threshold      (east_active_threshold),
        .result         (lane_data[67:51])
    );

    ddc_lane u_lane_4 (
        .clk            (clk),
        .rst_n          (lane_rst_n[4]),
        .scan_enable    (scan_enable),
        .column_valid   (lane_valid),
        .column         (lane_column[179:144]),
        .captured       (captured[49:40]),
        .swath_tag      (lane_swath_start),
        .edge_threshold (east_active_edge),
        .floor          (east_active_floor),
        .threshold      (east_active_threshold),
        .result         (lane_data[84:68])
    );

    ddc_lane u_lane_5 (
        .clk            (clk),
        .rst_n          (lane_rst_n[5]),
        .scan_enable    (scan_enable),
        .column_valid   (lane_valid),
        .column         (lane_column[215:180]),
        .captured       (captured[59:50]),
        .swath_tag      (lane_swath_start),
        .edge_threshold (east_active_edge),
        .floor          (east_active_floor),
        .threshold      (east_active_threshold),
        .result         (lane_data[101:85])
    );

    ddc_lane u_lane_6 (
        .clk            (clk),
        .rst_n          (lane_rst_n[6]),
        .scan_enable    (scan_enable),
        .column_valid   (lane_valid),
        .column         (lane_column[251:216]),
        .captured       (captured[69:60]),
        .swath_tag      (lane_swath_start),
        .edge_threshold (east_active_edge),
        .floor          (east_active_floor),
        .threshold      (east_active_threshold),
        .result         (lane_data[118:102])
    );

    ddc_lane u_lane_7 (
        .clk            (clk),
        .rst_n          (lane_rst_n[7]),
        .scan_enable    (scan_enable),
        .column_valid   (lane_valid),
        .column         (lane_column[287:252]),
        .captured       (captured[79:70]),
        .swath_tag      (lane_swath_start),
        .edge_threshold (east_active_edge),
        .floor          (east_active_floor),
        .threshold      (east_active_threshold),
        .result         (lane_data[135:119])
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    ddc_output_stage u_output (
        .clk                (clk),
        .rst_n              (east_rst_n),
        .scan_enable        (scan_enable),
        .lane_result        (lane_result),
        .lane_row_start     (lane_row_start),
        .lane_swath_start   (lane_swath_start),
        .lane_data          (lane_data),
        .defect_valid       (defect_valid_unit),
        .defect_row_start   (defect_row_start_unit),
        .defect_swath_start (defect_swath_start_unit),
        .defect_data        (defect_data)
    );

endmodule
