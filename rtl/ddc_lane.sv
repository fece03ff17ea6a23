// ============================================================================
// ddc_lane.sv  --  slope, context, residual and defect flag of one strip
// ============================================================================

module ddc_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    input  logic        column_valid,
    input  logic [35:0] column,
    input  logic [9:0]  captured,
    input  logic        swath_tag,

    input  logic [15:0] edge_threshold,
    input  logic [11:0] floor,
    input  logic [31:0] threshold,

    output logic [16:0] result
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // The prediction rows feed all eight lanes from the east strip's SRAMs,
    // so each lane takes its inputs into a register of its own before any logic
    logic        stage00_valid;
    logic [35:0] stage00_column;
    logic [9:0]  stage00_captured;
    logic        stage00_tag;
    logic        input_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage00_valid <= 1'b0;
            stage00_tag   <= 1'b0;
        end else begin
            stage00_valid <= column_valid;
            stage00_tag   <= swath_tag;
        end
    end

    ddc_clock_gate u_input_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (column_valid),
        .scan_enable (scan_enable),
        .gated_clk   (input_clock)
    );

    always_ff @(posedge input_clock) begin
        stage00_column   <= column;
        stage00_captured <= captured;
    end

    // ------------------------------------------------------------------------
    // Neighbourhood window
    // ------------------------------------------------------------------------

    logic [35:0] left;
    logic [35:0] middle;
    logic        window_clock;

    ddc_clock_gate u_window_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage00_valid),
        .scan_enable (scan_enable),
        .gated_clk   (window_clock)
    );

    always_ff @(posedge window_clock) begin
        left   <= middle;
        middle <= stage00_column;
    end

    // Rows of a column: top P(r-1), centre P(r), bottom P(r+1)
    logic [11:0] left_top;
    logic [11:0] left_centre;
    logic [11:0] left_bottom;
    logic [11:0] middle_top;
    logic [11:0] middle_centre;
    logic [11:0] middle_bottom;
    logic [11:0] right_top;
    logic [11:0] right_centre;
    logic [11:0] right_bottom;

    assign left_top      = left[35:24];
    assign left_centre   = left[23:12];
    assign left_bottom   = left[11:0];
    assign middle_top    = middle[35:24];
    assign middle_centre = middle[23:12];
    assign middle_bottom = middle[11:0];
    assign right_top     = stage00_column[35:24];
    assign right_centre  = stage00_column[23:12];
    assign right_bottom  = stage00_column[11:0];

    // ------------------------------------------------------------------------
    // Swath settings in use
    // ------------------------------------------------------------------------

    logic [15:0] active_edge;
    logic [11:0] active_floor;
    logic [31:0] active_threshold;

    // ------------------------------------------------------------------------
    // Stage 1: Sobel half sums and residual
    // ------------------------------------------------------------------------

    logic        [13:0] stage01_gx_plus;
    logic        [13:0] stage01_gx_minus;
    logic        [13:0] stage01_gy_plus;
    logic        [13:0] stage01_gy_minus;
    logic signed [13:0] stage01_residual;

    always_ff @(posedge clk) begin
        stage01_gx_plus  <= {2'd0, right_top} + {1'd0, right_centre, 1'b0} + {2'd0, right_bottom};
        stage01_gx_minus <= {2'd0, left_top} + {1'd0, left_centre, 1'b0} + {2'd0, left_bottom};
        stage01_gy_plus  <= {2'd0, left_bottom} + {1'd0, middle_bottom, 1'b0} + {2'd0, right_bottom};
        stage01_gy_minus <= {2'd0, left_top} + {1'd0, middle_top, 1'b0} + {2'd0, right_top};
        stage01_residual <= $signed({2'd0, stage00_captured, 2'd0}) - $signed({2'd0, middle_centre});
    end

    // ------------------------------------------------------------------------
    // Stage 2: gradient magnitudes
    // ------------------------------------------------------------------------

    logic [13:0]        stage02_gx;
    logic [13:0]        stage02_gy;
    logic signed [13:0] stage02_residual;
    logic [11:0]        stage02_magnitude;

    always_ff @(posedge clk) begin
        stage02_gx        <= stage01_gx_plus >= stage01_gx_minus ? stage01_gx_plus - stage01_gx_minus
                                                                 : stage01_gx_minus - stage01_gx_plus;
        stage02_gy        <= stage01_gy_plus >= stage01_gy_minus ? stage01_gy_plus - stage01_gy_minus
                                                                 : stage01_gy_minus - stage01_gy_plus;
        stage02_residual  <= stage01_residual;
        stage02_magnitude <= stage01_residual[13] ? 12'(-stage01_residual) : stage01_residual[11:0];
    end

    // ------------------------------------------------------------------------
    // Stage 3: slope plus floor, context
    // ------------------------------------------------------------------------

    logic [1:0]         stage02_context;
    logic [15:0]        stage03_slope_floor;
    logic [1:0]         stage03_context;
    logic [7:0]         stage03_threshold;
    logic signed [13:0] stage03_residual;
    logic [11:0]        stage03_magnitude;

    // The context's threshold is selected here, not in stage 4, because the
    // select ahead of the product missed setup at the top
    assign stage02_context = {{2'd0, stage02_gy} >= active_edge, {2'd0, stage02_gx} >= active_edge};

    always_ff @(posedge clk) begin
        stage03_slope_floor <= {2'd0, stage02_gx} + {2'd0, stage02_gy} + {4'd0, active_floor};
        stage03_context     <= stage02_context;
        stage03_threshold   <= active_threshold[8*stage02_context +: 8];
        stage03_residual    <= stage02_residual;
        stage03_magnitude   <= stage02_magnitude;
    end

    // ------------------------------------------------------------------------
    // Stage 4: threshold product in two halves
    // ------------------------------------------------------------------------

    logic [19:0]        stage04_product_low;
    logic [19:0]        stage04_product_high;
    logic [1:0]         stage04_context;
    logic signed [13:0] stage04_residual;
    logic [11:0]        stage04_magnitude;

    always_ff @(posedge clk) begin
        stage04_product_low  <= {16'd0, stage03_threshold[3:0]} * {4'd0, stage03_slope_floor};
        stage04_product_high <= {16'd0, stage03_threshold[7:4]} * {4'd0, stage03_slope_floor};
        stage04_context      <= stage03_context;
        stage04_residual     <= stage03_residual;
        stage04_magnitude    <= stage03_magnitude;
    end

    // ------------------------------------------------------------------------
    // Flag
    // ------------------------------------------------------------------------

    logic [24:0] bound;
    logic        flag;

    assign bound  = {5'd0, stage04_product_low} + {1'd0, stage04_product_high, 4'd0};
    assign flag   = {9'd0, stage04_magnitude, 4'd0} >= bound;
    assign result = {flag, stage04_context, stage04_residual};

    // ------------------------------------------------------------------------
    // Swath settings
    // ------------------------------------------------------------------------

    // Each setting is loaded as the swath's first inspected pixel enters the
    // stage register that feeds its use, so the last pixels of the previous
    // swath still see their own values
    logic stage01_tag;
    logic edge_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage01_tag <= 1'b0;
        end else begin
            stage01_tag <= stage00_tag;
        end
    end

    ddc_clock_gate u_edge_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage01_tag),
        .scan_enable (scan_enable),
        .gated_clk   (edge_clock)
    );

    always_ff @(posedge edge_clock) begin
        active_edge      <= edge_threshold;
        active_floor     <= floor;
        active_threshold <= threshold;
    end

endmodule
