// ============================================================================
// ddc_prediction_rows.sv  --  predicted rows p-1 and p-2 for the lanes
// ============================================================================

module ddc_prediction_rows (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    input  logic         pred_valid,
    input  logic         pred_swath_start,
    input  logic [95:0]  pred_data,
    input  logic [11:0]  active_height,

    output logic         queue_read,

    output logic         lane_valid,
    output logic         lane_result,
    output logic         lane_row_start,
    output logic         lane_swath_start,
    output logic [287:0] lane_column
);

    // ------------------------------------------------------------------------
    // Prediction register
    // ------------------------------------------------------------------------

    logic        first_valid;
    logic        first_swath_start;
    logic [95:0] first_data;
    logic        first_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= pred_valid;
        end
    end

    ddc_clock_gate u_first_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pred_valid),
        .scan_enable (scan_enable),
        .gated_clk   (first_clock)
    );

    always_ff @(posedge first_clock) begin
        first_swath_start <= pred_swath_start;
        first_data        <= pred_data;
    end

    // ------------------------------------------------------------------------
    // Beat position
    // ------------------------------------------------------------------------

    // The prediction of database beat (n, c) is P(n-2, c-2). Beats with
    // n in 6..H+5 and c in 6..69 complete the neighbourhood of an inspected
    // pixel. The swath's height is taken as its first prediction passes,
    // long before the next swath can start at the input.
    logic [12:0] row;
    logic [6:0]  column;
    logic [12:0] last_row;
    logic [12:0] beat_row;
    logic [6:0]  beat_column;
    logic        result;

    assign beat_row    = first_swath_start ? 13'd0 : row;
    assign beat_column = first_swath_start ? 7'd0 : column;
    assign result      = first_valid & ~first_swath_start & (row >= 13'd6) & (row <= last_row)
                       & (column >= 7'd6);

    logic position_clock;

    ddc_clock_gate u_position_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (first_valid),
        .scan_enable (scan_enable),
        .gated_clk   (position_clock)
    );

    always_ff @(posedge position_clock) begin
        if (!rst_n) begin
            row      <= 13'd0;
            column   <= 7'd0;
            last_row <= 13'd5;
        end else begin
            row    <= beat_column == 7'd69 ? beat_row + 13'd1 : beat_row;
            column <= beat_column == 7'd69 ? 7'd0 : beat_column + 7'd1;
            if (first_swath_start) begin
                last_row <= {1'b0, active_height} + 13'd5;
            end
        end
    end

    // Queue read
    // The captured queue lies far from these counters, so the position test
    // of its read is taken from a register, loaded one beat early from the
    // counters' next values. The tile outputs feed registers only, since
    // their nets cross from the tiles, so the prediction's valid and tag are
    // applied after it.
    logic [12:0] next_row;
    logic [6:0]  next_column;
    logic [12:0] next_last_row;
    logic        early_position;

    assign next_row      = ~first_valid ? row
                         : beat_column == 7'd69 ? beat_row + 13'd1 : beat_row;
    assign next_column   = ~first_valid ? column
                         : beat_column == 7'd69 ? 7'd0 : beat_column + 7'd1;
    assign next_last_row = first_valid & first_swath_start ? {1'b0, active_height} + 13'd5 : last_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            early_position <= 1'b0;
        end else begin
            early_position <= (next_row >= 13'd6) & (next_row <= next_last_row) & (next_column >= 7'd6);
        end
    end

    assign queue_read = first_valid & ~first_swath_start & early_position;

    early_read : assert property (@(posedge clk) !rst_n || queue_read == result);

    // ------------------------------------------------------------------------
    // Row memories
    // ------------------------------------------------------------------------

    // Word at address c holds, for strip s, P(p-1) in bits [24s+11:24s] and
    // P(p-2) in bits [24s+23:24s+12], where p is the newest predicted row
    logic [191:0] rows_read;
    logic [191:0] rows_write;
    logic         write_enable;
    logic [6:0]   write_address;

    ddc_regfile_128x64 u_rows_0 (
        .clk           (clk),
        .read_enable   (first_valid),
        .read_address  (beat_column),
        .read_data     (rows_read[63:0]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (rows_write[63:0])
    );

    ddc_regfile_128x64 u_rows_1 (
        .clk           (clk),
        .read_enable   (first_valid),
        .read_address  (beat_column),
        .read_data     (rows_read[127:64]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (rows_write[127:64])
    );

    ddc_regfile_128x64 u_rows_2 (
        .clk           (clk),
        .read_enable   (first_valid),
        .read_address  (beat_column),
        .read_data     (rows_read[191:128]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (rows_write[191:128])
    );

    // ------------------------------------------------------------------------
    // Read alignment
    // ------------------------------------------------------------------------

    logic        second_valid;
    logic        second_result;
    logic        second_row_start;
    logic        second_swath_start;
    logic [6:0]  second_column;
    logic [95:0] second_data;
    logic        second_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_valid  <= 1'b0;
            second_result <= 1'b0;
        end else begin
            second_valid  <= first_valid;
            second_result <= result;
        end
    end

    ddc_clock_gate u_second_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (first_valid),
        .scan_enable (scan_enable),
        .gated_clk   (second_clock)
    );

    always_ff @(posedge second_clock) begin
        second_row_start   <= column == 7'd6;
        second_swath_start <= (column == 7'd6) & (row == 13'd6);
        second_column      <= beat_column;
        second_data        <= first_data;
    end

    // ------------------------------------------------------------------------
    // Lane columns
    // ------------------------------------------------------------------------

    logic       lane_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid       <= 1'b0;
            lane_result      <= 1'b0;
            lane_row_start   <= 1'b0;
            lane_swath_start <= 1'b0;
        end else begin
            lane_valid       <= second_valid;
            lane_result      <= second_result;
            lane_row_start   <= second_result & second_row_start;
            lane_swath_start <= second_result & second_swath_start;
        end
    end

    ddc_clock_gate u_lane_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (second_valid),
        .scan_enable (scan_enable),
        .gated_clk   (lane_clock)
    );

    // Lane column of strip s: P(n-2) in bits [36s+11:36s], P(n-3) above it,
    // P(n-4) in bits [36s+35:36s+24]
    always_ff @(posedge lane_clock) begin
        for (int s = 0; s < 8; s++) begin
            lane_column[36*s +: 12]      <= second_data[12*s +: 12];
            lane_column[36*s + 12 +: 24] <= rows_read[24*s +: 24];
        end
    end

    // Row write data
    // The write copy has its own gate, so synthesis keeps it apart from the
    // lane columns and it can be placed at the row memories
    logic [191:0] write_data;
    logic [6:0]   write_column;
    logic         write_clock;

    ddc_clock_gate u_write_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (second_valid),
        .scan_enable (scan_enable),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_column <= second_column;
        for (int s = 0; s < 8; s++) begin
            write_data[24*s +: 12]      <= second_data[12*s +: 12];
            write_data[24*s + 12 +: 12] <= rows_read[24*s +: 12];
        end
    end

    // Written two cycles after the read of the same address, when the read
    // port has moved on to a later column
    assign write_enable  = lane_valid;
    assign write_address = write_column;
    assign rows_write    = write_data;

endmodule
