// ============================================================================
// ddc_tile.sv  --  aerial image prediction tile
// ============================================================================

module ddc_tile #(
    parameter int TAPS = 21
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        col_valid,
    input  logic        col_row_start,
    input  logic        col_swath_start,
    input  logic [39:0] col_data,

    input  logic        coef_write,
    input  logic        coef_bank,
    input  logic [1:0]  coef_word,
    input  logic [63:0] coef_data,

    input  logic [11:0] cfg_gain,
    input  logic [11:0] cfg_flare,

    output logic        pred_valid,
    output logic        pred_swath_start,
    output logic [11:0] pred_data,

    // Feedthroughs of the row's shared inputs to the next tile of the row
    output logic        col_valid_thru,
    output logic        col_row_start_thru,
    output logic        col_swath_start_thru,
    output logic        coef_bank_thru,
    output logic [1:0]  coef_word_thru,
    output logic [63:0] coef_data_thru,
    output logic [11:0] cfg_gain_thru,
    output logic [11:0] cfg_flare_thru,

    input  logic        scan_enable,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Tap set
    // ------------------------------------------------------------------------

    function automatic bit is_tap(int row, int column);
        int di;
        int dj;
        di = row < 2 ? 2 - row : row - 2;
        dj = column < 2 ? 2 - column : column - 2;
        if (TAPS == 13) begin
            return di + dj <= 2;
        end
        if (TAPS == 17) begin
            return !(di == 2 && dj >= 1);
        end
        return !(di == 2 && dj == 2);
    endfunction

    function automatic int tap_index(int row, int column);
        int count;
        count = 0;
        for (int position = 0; position < row * 5 + column; position++) begin
            if (is_tap(position / 5, position % 5)) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic logic [37:0] majority(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    // A window byte is kept while a tap of its row still lies at or behind it
    function automatic bit is_kept(int row, int column);
        bit kept;
        kept = 0;
        for (int older = 0; older <= column; older++) begin
            kept = kept | is_tap(row, older);
        end
        return kept;
    endfunction

    localparam int SET_BITS   = 12 * TAPS;
    localparam int SET_WORDS  = (SET_BITS + 63) / 64;
    localparam int SUMS04     = (TAPS + 1) / 2;
    localparam int SUMS05     = (SUMS04 + 1) / 2;
    localparam int SUMS06     = (SUMS05 + 1) / 2;
    localparam int LOW        = 4;

    // Each tap product carries a bias of 255 * 2^11 from its inverted sign
    // bits, which is removed together with the rounding term
    localparam logic [24:0] OFFSET = 25'(1024 - TAPS * 522240);

    // Scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Feedthroughs
    // ------------------------------------------------------------------------

    // The inputs that every tile of a row shares leave again unregistered,
    // so that the top wires each tile's copy from the tile before it in the
    // row and no top net spans the row (specification, sections 7.3 and 8.2)
    assign col_valid_thru       = col_valid;
    assign col_row_start_thru   = col_row_start;
    assign col_swath_start_thru = col_swath_start;
    assign coef_bank_thru       = coef_bank;
    assign coef_word_thru       = coef_word;
    assign coef_data_thru       = coef_data;
    assign cfg_gain_thru        = cfg_gain;
    assign cfg_flare_thru       = cfg_flare;

    // ------------------------------------------------------------------------
    // Stage 0: boundary registers
    // ------------------------------------------------------------------------

    logic        stage00_valid;
    logic        stage00_row_start;
    logic        stage00_swath_start;
    logic [39:0] stage00_column;
    logic        stage00_coef_write;
    logic        stage00_coef_bank;
    logic [1:0]  stage00_coef_word;
    logic [63:0] stage00_coef_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage00_valid       <= 1'b0;
            stage00_row_start   <= 1'b0;
            stage00_swath_start <= 1'b0;
            stage00_coef_write  <= 1'b0;
        end else begin
            stage00_valid       <= col_valid;
            stage00_row_start   <= col_row_start;
            stage00_swath_start <= col_swath_start;
            stage00_coef_write  <= coef_write;
        end
    end

    always_ff @(posedge clk) begin
        stage00_column    <= col_data;
        stage00_coef_bank <= coef_bank;
        stage00_coef_word <= coef_word;
        stage00_coef_data <= coef_data;
    end

    // ------------------------------------------------------------------------
    // Stage 1: window, bank select and coefficient banks
    // ------------------------------------------------------------------------

    logic        stage01_valid;
    logic        stage01_swath_start;
    logic        stage01_bank;
    logic [7:0]  stage01_window [5][5];
    logic [SET_BITS-1:0] coefficient_bank [2];
    logic        window_clock;

    // The select resets to 1 so that bank 0, used by the first row of a
    // swath, can be loaded before the first swath starts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage01_valid       <= 1'b0;
            stage01_swath_start <= 1'b0;
            stage01_bank        <= 1'b1;
        end else begin
            stage01_valid       <= stage00_valid;
            stage01_swath_start <= stage00_swath_start;
            if (stage00_valid & stage00_swath_start) begin
                stage01_bank <= 1'b0;
            end else if (stage00_valid & stage00_row_start) begin
                stage01_bank <= ~stage01_bank;
            end
        end
    end

    ddc_clock_gate u_window_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage00_valid),
        .scan_enable (scan_enable),
        .gated_clk   (window_clock)
    );

    // Window shift, newest column at index 4
    for (genvar row = 0; row < 5; row++) begin : g_window_row
        for (genvar column = 0; column < 5; column++) begin : g_window_column
            if (is_kept(row, column) && column == 4) begin : g_load
                always_ff @(posedge window_clock) begin
                    stage01_window[row][column] <= stage00_column[8*(4-row) +: 8];
                end
            end else if (is_kept(row, column)) begin : g_shift
                always_ff @(posedge window_clock) begin
                    stage01_window[row][column] <= stage01_window[row][column+1];
                end
            end
        end
    end

    // Coefficient words, each behind its own gate
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        for (genvar word = 0; word < SET_WORDS; word++) begin : g_word
            localparam int WIDTH = SET_BITS - 64 * word < 64 ? SET_BITS - 64 * word : 64;
            logic             word_write;
            logic             word_clock;
            logic [WIDTH-1:0] stage01_coefficient;

            assign word_write = stage00_coef_write && stage00_coef_bank == bank && stage00_coef_word == word;

            ddc_clock_gate u_word_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (word_write),
                .scan_enable (scan_enable),
                .gated_clk   (word_clock)
            );

            always_ff @(posedge word_clock) begin
                stage01_coefficient <= stage00_coef_data[WIDTH-1:0];
            end

            assign coefficient_bank[bank][64*word +: WIDTH] = stage01_coefficient;
        end
    end

    // The top writes only the bank that the window in stage 1 does not use.
    // The check waits for a first reset, because the tile's reset comes
    // through the top's synchroniser and random start states hold none.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) reset_seen <= 1'b1;
    end

    bank_in_use : assert property (@(posedge clk) !reset_seen || !rst_n || !stage00_coef_write || stage00_coef_bank != stage01_bank);

    // ------------------------------------------------------------------------
    // Stage 2: coefficient select and carry-save tap products
    // ------------------------------------------------------------------------

    logic               stage02_valid;
    logic               stage02_swath_start;
    logic        [19:0] stage02_sum [TAPS];
    logic        [19:0] stage02_carry [TAPS];
    logic               stage02_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage02_valid       <= 1'b0;
            stage02_swath_start <= 1'b0;
        end else begin
            stage02_valid       <= stage01_valid;
            stage02_swath_start <= stage01_swath_start;
        end
    end

    ddc_clock_gate u_stage02_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage01_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage02_clock)
    );

    // Pixel bit i selects the coefficient at weight 2^i. The sign bit of each
    // row is inverted, which adds 2^(11+i) and keeps every row unsigned.
    for (genvar row = 0; row < 5; row++) begin : g_product_row
        for (genvar column = 0; column < 5; column++) begin : g_product_column
            if (is_tap(row, column)) begin : g_tap
                localparam int TAP = tap_index(row, column);
                logic        [11:0] coefficient;
                logic        [7:0]  pixel;
                logic        [19:0] partial [8];
                logic        [19:0] level1 [6];
                logic        [19:0] level2 [4];
                logic        [19:0] level3 [3];

                assign coefficient = stage01_bank ? coefficient_bank[1][12*TAP +: 12] : coefficient_bank[0][12*TAP +: 12];
                assign pixel       = stage01_window[row][column];

                for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_partial
                    assign partial[bit_index] = 20'({~(pixel[bit_index] & coefficient[11]), coefficient[10:0] & {11{pixel[bit_index]}}}) << bit_index;
                end

                // Eight rows to two
                assign level1[0] = partial[0] ^ partial[1] ^ partial[2];
                assign level1[1] = majority(partial[0], partial[1], partial[2]) << 1;
                assign level1[2] = partial[3] ^ partial[4] ^ partial[5];
                assign level1[3] = majority(partial[3], partial[4], partial[5]) << 1;
                assign level1[4] = partial[6];
                assign level1[5] = partial[7];

                assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
                assign level2[1] = majority(level1[0], level1[1], level1[2]) << 1;
                assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
                assign level2[3] = majority(level1[3], level1[4], level1[5]) << 1;

                assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
                assign level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
                assign level3[2] = level2[3];

                always_ff @(posedge stage02_clock) begin
                    stage02_sum[TAP]   <= level3[0] ^ level3[1] ^ level3[2];
                    stage02_carry[TAP] <= majority(level3[0], level3[1], level3[2]) << 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: tap products
    // ------------------------------------------------------------------------

    logic               stage03_valid;
    logic               stage03_swath_start;
    logic        [19:0] stage03_product [TAPS];
    logic        [LOW:0] stage03_pair_low [SUMS04];
    logic        [19:0] product [TAPS];
    logic               stage03_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage03_valid       <= 1'b0;
            stage03_swath_start <= 1'b0;
        end else begin
            stage03_valid       <= stage02_valid;
            stage03_swath_start <= stage02_swath_start;
        end
    end

    ddc_clock_gate u_stage03_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage02_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage03_clock)
    );

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_product
        assign product[tap] = stage02_sum[tap] + stage02_carry[tap];

        always_ff @(posedge stage03_clock) begin
            stage03_product[tap] <= product[tap];
        end
    end

    // Each adder level resolves its low bits one stage early, so the carry
    // chain of every level is LOW bits shorter

    for (genvar index = 0; index < SUMS04; index++) begin : g_pair_low
        if (2 * index + 1 < TAPS) begin : g_add
            always_ff @(posedge stage03_clock) begin
                stage03_pair_low[index] <= (LOW+1)'(product[2*index][LOW-1:0]) + (LOW+1)'(product[2*index+1][LOW-1:0]);
            end
        end else begin : g_pass
            always_ff @(posedge stage03_clock) begin
                stage03_pair_low[index] <= (LOW+1)'(product[2*index][LOW-1:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: sums of two taps
    // ------------------------------------------------------------------------

    logic               stage04_valid;
    logic               stage04_swath_start;
    logic        [20:0] stage04_pair [SUMS04];
    logic        [LOW:0] stage04_quad_low [SUMS05];
    logic               stage04_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage04_valid       <= 1'b0;
            stage04_swath_start <= 1'b0;
        end else begin
            stage04_valid       <= stage03_valid;
            stage04_swath_start <= stage03_swath_start;
        end
    end

    ddc_clock_gate u_stage04_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage03_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage04_clock)
    );

    for (genvar index = 0; index < SUMS04; index++) begin : g_pair
        if (2 * index + 1 < TAPS) begin : g_add
            always_ff @(posedge stage04_clock) begin
                stage04_pair[index][20:LOW] <= (21-LOW)'(stage03_product[2*index][19:LOW]) + (21-LOW)'(stage03_product[2*index+1][19:LOW]) + (21-LOW)'(stage03_pair_low[index][LOW]);
                stage04_pair[index][LOW-1:0]       <= stage03_pair_low[index][LOW-1:0];
            end
        end else begin : g_pass
            always_ff @(posedge stage04_clock) begin
                stage04_pair[index] <= 21'(stage03_product[2*index]);
            end
        end
    end

    for (genvar index = 0; index < SUMS05; index++) begin : g_quad_low
        if (2 * index + 1 < SUMS04) begin : g_add
            always_ff @(posedge stage04_clock) begin
                stage04_quad_low[index] <= (LOW+1)'(stage03_pair_low[2*index][LOW-1:0]) + (LOW+1)'(stage03_pair_low[2*index+1][LOW-1:0]);
            end
        end else begin : g_pass
            always_ff @(posedge stage04_clock) begin
                stage04_quad_low[index] <= (LOW+1)'(stage03_pair_low[2*index][LOW-1:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: sums of four taps
    // ------------------------------------------------------------------------

    logic               stage05_valid;
    logic               stage05_swath_start;
    logic        [21:0] stage05_quad [SUMS05];
    logic        [LOW:0] stage05_octet_low [SUMS06];
    logic               stage05_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage05_valid       <= 1'b0;
            stage05_swath_start <= 1'b0;
        end else begin
            stage05_valid       <= stage04_valid;
            stage05_swath_start <= stage04_swath_start;
        end
    end

    ddc_clock_gate u_stage05_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage04_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage05_clock)
    );

    for (genvar index = 0; index < SUMS05; index++) begin : g_quad
        if (2 * index + 1 < SUMS04) begin : g_add
            always_ff @(posedge stage05_clock) begin
                stage05_quad[index][21:LOW] <= (22-LOW)'(stage04_pair[2*index][20:LOW]) + (22-LOW)'(stage04_pair[2*index+1][20:LOW]) + (22-LOW)'(stage04_quad_low[index][LOW]);
                stage05_quad[index][LOW-1:0]       <= stage04_quad_low[index][LOW-1:0];
            end
        end else begin : g_pass
            always_ff @(posedge stage05_clock) begin
                stage05_quad[index] <= 22'(stage04_pair[2*index]);
            end
        end
    end

    for (genvar index = 0; index < SUMS06; index++) begin : g_octet_low
        if (2 * index + 1 < SUMS05) begin : g_add
            always_ff @(posedge stage05_clock) begin
                stage05_octet_low[index] <= (LOW+1)'(stage04_quad_low[2*index][LOW-1:0]) + (LOW+1)'(stage04_quad_low[2*index+1][LOW-1:0]);
            end
        end else begin : g_pass
            always_ff @(posedge stage05_clock) begin
                stage05_octet_low[index] <= (LOW+1)'(stage04_quad_low[2*index][LOW-1:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: sums of eight taps
    // ------------------------------------------------------------------------

    logic               stage06_valid;
    logic               stage06_swath_start;
    logic        [22:0] stage06_octet [SUMS06];
    logic        [1:0]  stage06_round_carry;
    logic        [LOW+1:0] round_low;
    logic               stage06_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage06_valid       <= 1'b0;
            stage06_swath_start <= 1'b0;
        end else begin
            stage06_valid       <= stage05_valid;
            stage06_swath_start <= stage05_swath_start;
        end
    end

    ddc_clock_gate u_stage06_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage05_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage06_clock)
    );

    for (genvar index = 0; index < SUMS06; index++) begin : g_octet
        if (2 * index + 1 < SUMS05) begin : g_add
            always_ff @(posedge stage06_clock) begin
                stage06_octet[index][22:LOW] <= (23-LOW)'(stage05_quad[2*index][21:LOW]) + (23-LOW)'(stage05_quad[2*index+1][21:LOW]) + (23-LOW)'(stage05_octet_low[index][LOW]);
                stage06_octet[index][LOW-1:0]       <= stage05_octet_low[index][LOW-1:0];
            end
        end else begin : g_pass
            always_ff @(posedge stage06_clock) begin
                stage06_octet[index] <= 23'(stage05_quad[2*index]);
            end
        end
    end

    // Carry of the low bits of the rounded sum
    always_comb begin
        round_low = (LOW+2)'(OFFSET[LOW-1:0]);
        for (int index = 0; index < SUMS06; index++) begin
            round_low = round_low + (LOW+2)'(stage05_octet_low[index][LOW-1:0]);
        end
    end

    always_ff @(posedge stage06_clock) begin
        stage06_round_carry <= round_low[LOW+1:LOW];
    end

    // ------------------------------------------------------------------------
    // Stage 7: rounded amplitude
    // ------------------------------------------------------------------------

    logic               stage07_valid;
    logic               stage07_swath_start;
    logic signed [13:0] stage07_amplitude;
    logic        [24:0] octet [3];
    logic        [24:0] merged [6];
    logic        [24:0] rounded_sum;
    logic               stage07_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage07_valid       <= 1'b0;
            stage07_swath_start <= 1'b0;
        end else begin
            stage07_valid       <= stage06_valid;
            stage07_swath_start <= stage06_swath_start;
        end
    end

    ddc_clock_gate u_stage07_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage06_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage07_clock)
    );

    for (genvar index = 0; index < 3; index++) begin : g_octet_operand
        if (index < SUMS06) begin : g_used
            assign octet[index] = 25'(stage06_octet[index]) >> LOW;
        end else begin : g_unused
            assign octet[index] = '0;
        end
    end

    // Three sums, the offset and the low carry, compressed before one carry chain
    always_comb begin
        merged[0]   = octet[0] ^ octet[1] ^ octet[2];
        merged[1]   = majority(octet[0], octet[1], octet[2]) << 1;
        merged[2]   = merged[0] ^ merged[1] ^ (OFFSET >> LOW);
        merged[3]   = majority(merged[0], merged[1], OFFSET >> LOW) << 1;
        merged[4]   = merged[2] ^ merged[3] ^ 25'(stage06_round_carry);
        merged[5]   = majority(merged[2], merged[3], 25'(stage06_round_carry)) << 1;
        rounded_sum = merged[4] + merged[5];
    end

    always_ff @(posedge stage07_clock) begin
        stage07_amplitude <= rounded_sum[24-LOW:11-LOW];
    end

    // ------------------------------------------------------------------------
    // Stage 8: square partial products
    // ------------------------------------------------------------------------

    logic               stage08_valid;
    logic               stage08_swath_start;
    logic        [13:0] stage08_square_low;
    logic signed [13:0] stage08_square_cross;
    logic        [12:0] stage08_square_high;
    logic               stage08_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage08_valid       <= 1'b0;
            stage08_swath_start <= 1'b0;
        end else begin
            stage08_valid       <= stage07_valid;
            stage08_swath_start <= stage07_swath_start;
        end
    end

    ddc_clock_gate u_stage08_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage07_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage08_clock)
    );

    // Amplitude split as a signed upper and an unsigned lower 7-bit half
    always_ff @(posedge stage08_clock) begin
        stage08_square_low   <= stage07_amplitude[6:0] * stage07_amplitude[6:0];
        stage08_square_cross <= $signed(stage07_amplitude[13:7]) * $signed({1'b0, stage07_amplitude[6:0]});
        stage08_square_high  <= 13'($signed(stage07_amplitude[13:7]) * $signed(stage07_amplitude[13:7]));
    end

    // ------------------------------------------------------------------------
    // Stage 9: square
    // ------------------------------------------------------------------------

    logic               stage09_valid;
    logic               stage09_swath_start;
    logic        [24:0] stage09_square;
    logic        [11:0] stage09_gain;
    logic               gain_clock;
    logic               stage09_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage09_valid       <= 1'b0;
            stage09_swath_start <= 1'b0;
        end else begin
            stage09_valid       <= stage08_valid;
            stage09_swath_start <= stage08_swath_start;
        end
    end

    ddc_clock_gate u_stage09_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage08_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage09_clock)
    );

    always_ff @(posedge stage09_clock) begin
        stage09_square <= (25'(stage08_square_high) << 14) + (25'(stage08_square_cross) <<< 8) + 25'(stage08_square_low);
    end

    // Gain for the stage 10 products, taken as the swath tag enters stage 9
    ddc_clock_gate u_gain_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage08_valid & stage08_swath_start),
        .scan_enable (scan_enable),
        .gated_clk   (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
        stage09_gain <= cfg_gain;
    end

    // ------------------------------------------------------------------------
    // Stage 10: carry-save scaled square
    // ------------------------------------------------------------------------

    logic               stage10_valid;
    logic               stage10_swath_start;
    logic        [37:6] stage10_sum;
    logic        [37:6] stage10_carry;
    logic               stage10_low_carry;
    logic        [37:0] gain_row [13];
    logic        [37:0] gain_level1 [9];
    logic        [37:0] gain_level2 [6];
    logic        [37:0] gain_level3 [4];
    logic        [37:0] gain_level4 [3];
    logic        [37:0] gain_sum;
    logic        [37:0] gain_carry;
    logic        [6:0]  gain_low;
    logic               stage10_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage10_valid       <= 1'b0;
            stage10_swath_start <= 1'b0;
        end else begin
            stage10_valid       <= stage09_valid;
            stage10_swath_start <= stage09_swath_start;
        end
    end

    ddc_clock_gate u_stage10_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage09_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage10_clock)
    );

    // Half-up rounding adds 2^13 as a thirteenth row
    for (genvar row = 0; row < 12; row++) begin : g_gain_row
        assign gain_row[row] = 38'(stage09_square & {25{stage09_gain[row]}}) << row;
    end

    assign gain_row[12] = 38'd8192;

    for (genvar index = 0; index < 4; index++) begin : g_gain_level1
        assign gain_level1[2*index]   = gain_row[3*index] ^ gain_row[3*index+1] ^ gain_row[3*index+2];
        assign gain_level1[2*index+1] = majority(gain_row[3*index], gain_row[3*index+1], gain_row[3*index+2]) << 1;
    end

    assign gain_level1[8] = gain_row[12];

    for (genvar index = 0; index < 3; index++) begin : g_gain_level2
        assign gain_level2[2*index]   = gain_level1[3*index] ^ gain_level1[3*index+1] ^ gain_level1[3*index+2];
        assign gain_level2[2*index+1] = majority(gain_level1[3*index], gain_level1[3*index+1], gain_level1[3*index+2]) << 1;
    end

    for (genvar index = 0; index < 2; index++) begin : g_gain_level3
        assign gain_level3[2*index]   = gain_level2[3*index] ^ gain_level2[3*index+1] ^ gain_level2[3*index+2];
        assign gain_level3[2*index+1] = majority(gain_level2[3*index], gain_level2[3*index+1], gain_level2[3*index+2]) << 1;
    end

    assign gain_level4[0] = gain_level3[0] ^ gain_level3[1] ^ gain_level3[2];
    assign gain_level4[1] = majority(gain_level3[0], gain_level3[1], gain_level3[2]) << 1;
    assign gain_level4[2] = gain_level3[3];

    assign gain_sum   = gain_level4[0] ^ gain_level4[1] ^ gain_level4[2];
    assign gain_carry = majority(gain_level4[0], gain_level4[1], gain_level4[2]) << 1;
    assign gain_low   = 7'(gain_sum[5:0]) + 7'(gain_carry[5:0]);

    always_ff @(posedge stage10_clock) begin
        stage10_sum       <= gain_sum[37:6];
        stage10_carry     <= gain_carry[37:6];
        stage10_low_carry <= gain_low[6];
    end

    // ------------------------------------------------------------------------
    // Stage 11: scaled square, lower bits
    // ------------------------------------------------------------------------

    logic               stage11_valid;
    logic               stage11_swath_start;
    logic        [9:0]  stage11_scaled;
    logic        [37:24] stage11_sum;
    logic        [37:24] stage11_carry;
    logic               stage11_middle_carry;
    logic        [18:0] middle;
    logic               stage11_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage11_valid       <= 1'b0;
            stage11_swath_start <= 1'b0;
        end else begin
            stage11_valid       <= stage10_valid;
            stage11_swath_start <= stage10_swath_start;
        end
    end

    ddc_clock_gate u_stage11_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage10_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage11_clock)
    );

    assign middle = 19'(stage10_sum[23:6]) + 19'(stage10_carry[23:6]) + 19'(stage10_low_carry);

    always_ff @(posedge stage11_clock) begin
        stage11_scaled       <= middle[17:8];
        stage11_middle_carry <= middle[18];
        stage11_sum          <= stage10_sum[37:24];
        stage11_carry        <= stage10_carry[37:24];
    end

    // ------------------------------------------------------------------------
    // Stage 12: scaled square, upper bits
    // ------------------------------------------------------------------------

    logic               stage12_valid;
    logic               stage12_swath_start;
    logic        [11:0] stage12_scaled;
    logic        [11:0] stage12_excess;
    logic        [11:0] stage12_flare;
    logic        [13:0] upper;
    logic               flare_clock;
    logic               stage12_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage12_valid       <= 1'b0;
            stage12_swath_start <= 1'b0;
        end else begin
            stage12_valid       <= stage11_valid;
            stage12_swath_start <= stage11_swath_start;
        end
    end

    ddc_clock_gate u_stage12_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage11_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage12_clock)
    );

    assign upper = stage11_sum + stage11_carry + 14'(stage11_middle_carry);

    always_ff @(posedge stage12_clock) begin
        stage12_scaled <= {upper[1:0], stage11_scaled};
        stage12_excess <= upper[13:2];
    end

    // Flare for the stage 13 sum, taken as the swath tag enters stage 12
    ddc_clock_gate u_flare_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage11_valid & stage11_swath_start),
        .scan_enable (scan_enable),
        .gated_clk   (flare_clock)
    );

    always_ff @(posedge flare_clock) begin
        stage12_flare <= cfg_flare;
    end

    // ------------------------------------------------------------------------
    // Stage 13: flare and saturation
    // ------------------------------------------------------------------------

    logic               stage13_valid;
    logic               stage13_swath_start;
    logic        [11:0] stage13_intensity;
    logic        [12:0] flared;
    logic               stage13_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage13_valid       <= 1'b0;
            stage13_swath_start <= 1'b0;
        end else begin
            stage13_valid       <= stage12_valid;
            stage13_swath_start <= stage12_swath_start;
        end
    end

    ddc_clock_gate u_stage13_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage12_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage13_clock)
    );

    assign flared = 13'(stage12_scaled) + 13'(stage12_flare);

    always_ff @(posedge stage13_clock) begin
        stage13_intensity <= |stage12_excess | flared[12] ? 12'hfff : flared[11:0];
    end

    // ------------------------------------------------------------------------
    // Stage 14: output register
    // ------------------------------------------------------------------------

    logic               stage14_valid;
    logic               stage14_swath_start;
    logic        [11:0] stage14_intensity;
    logic               stage14_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage14_valid       <= 1'b0;
            stage14_swath_start <= 1'b0;
        end else begin
            stage14_valid       <= stage13_valid;
            stage14_swath_start <= stage13_swath_start;
        end
    end

    ddc_clock_gate u_stage14_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage13_valid),
        .scan_enable (scan_enable),
        .gated_clk   (stage14_clock)
    );

    always_ff @(posedge stage14_clock) begin
        stage14_intensity <= stage13_intensity;
    end

    assign pred_valid       = stage14_valid;
    assign pred_swath_start = stage14_swath_start;
    assign pred_data        = stage14_intensity;

endmodule
