// ============================================================================
// ddc_tile_tb.sv  --  self-checking testbench of one tile
// ============================================================================

`timescale 1ns/1ps

module ddc_tile_tb;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int LATENCY      = 14;
    localparam int MAX_COLUMNS  = 8192;
    localparam int MAX_ROWS     = 128;
    localparam int MAX_SWATHS   = 16;
    localparam int RESET_CYCLES = 4;
    localparam int FLUSH_CYCLES = 2 * LATENCY;
    localparam int SHARED_WIDTH = 94;
    localparam int RESET_SWEEP  = 24;
    localparam int IDLE_SWEEP   = 8;
    localparam int SCAN_SWEEP   = 12;

    // ------------------------------------------------------------------------
    // Clock and device
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    realtime     half_period = 0.5ns;

    logic        col_valid;
    logic        col_row_start;
    logic        col_swath_start;
    logic [39:0] col_data;
    logic        coef_write;
    logic        coef_bank;
    logic [1:0]  coef_word;
    logic [63:0] coef_data;
    logic [11:0] cfg_gain;
    logic [11:0] cfg_flare;
    logic        pred_valid;
    logic        pred_swath_start;
    logic [11:0] pred_data;
    logic        col_valid_thru;
    logic        col_row_start_thru;
    logic        col_swath_start_thru;
    logic        coef_bank_thru;
    logic [1:0]  coef_word_thru;
    logic [63:0] coef_data_thru;
    logic [11:0] cfg_gain_thru;
    logic [11:0] cfg_flare_thru;
    logic        scan_enable = 1'b0;
    logic [3:0]  scan_out;

    always #(half_period) clk = ~clk;

    ddc_tile dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .col_valid            (col_valid),
        .col_row_start        (col_row_start),
        .col_swath_start      (col_swath_start),
        .col_data             (col_data),
        .coef_write           (coef_write),
        .coef_bank            (coef_bank),
        .coef_word            (coef_word),
        .coef_data            (coef_data),
        .cfg_gain             (cfg_gain),
        .cfg_flare            (cfg_flare),
        .pred_valid           (pred_valid),
        .pred_swath_start     (pred_swath_start),
        .pred_data            (pred_data),
        .col_valid_thru       (col_valid_thru),
        .col_row_start_thru   (col_row_start_thru),
        .col_swath_start_thru (col_swath_start_thru),
        .coef_bank_thru       (coef_bank_thru),
        .coef_word_thru       (coef_word_thru),
        .coef_data_thru       (coef_data_thru),
        .cfg_gain_thru        (cfg_gain_thru),
        .cfg_flare_thru       (cfg_flare_thru),
        .scan_enable          (scan_enable),
        .scan_in              (4'b0),
        .scan_out             (scan_out)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [43:0]  column_memory [MAX_COLUMNS];
    logic [259:0] coefficient_memory [MAX_ROWS];
    logic [15:0]  prediction_memory [MAX_COLUMNS];
    logic [23:0]  setting_memory [MAX_SWATHS];
    logic [31:0]  count_memory [3];

    int column_count;
    int row_count;
    int swath_count;

    // ------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------

    string test_name = "basic";
    string case_root = "tests/cases";
    string case_name;
    int    seed = 1;
    int    gap_percent = 0;
    int    reset_column = -1;
    int    flush_column = -1;
    int    double_period = 0;
    int    write_delay_max = 24;
    int    late_percent = 0;

    // ------------------------------------------------------------------------
    // Expected pipeline
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic valid;
        logic checked;
        int   index;
    } flight_t;

    flight_t pipe [LATENCY + 1];
    flight_t driven;

    int errors = 0;
    int predictions_seen = 0;
    int predictions_checked = 0;
    int cycle = 0;

    logic        dark_expected = 1'b0;
    logic [11:0] dark_level;
    int          dark_checked = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    task automatic check_outputs();
        flight_t expected;
        logic [15:0] line;

        expected = pipe[LATENCY];

        // A dark window gives the flare alone, in every stage
        if (dark_expected && pred_valid)
            dark_expected = 1'b0;
        if (dark_expected) begin
            dark_checked++;
            if (pred_data !== dark_level)
                fail($sformatf("pred_data %0d after the dark reset, expected the flare %0d", pred_data, dark_level));
        end

        if (pred_valid !== expected.valid) begin
            fail($sformatf("pred_valid %b, expected %b (column %0d)", pred_valid, expected.valid, expected.index));
            return;
        end
        if (!expected.valid)
            return;

        predictions_seen++;
        line = prediction_memory[expected.index];
        if (pred_swath_start !== line[12])
            fail($sformatf("column %0d: pred_swath_start %b, expected %b", expected.index, pred_swath_start, line[12]));
        if (expected.checked && line[13]) begin
            predictions_checked++;
            if (pred_data !== line[11:0])
                fail($sformatf("column %0d: pred_data %0d, expected %0d", expected.index, pred_data, line[11:0]));
        end
    endtask

    // Every edge moves the expected pipeline, and a reset edge empties it
    task automatic advance_pipe(input logic in_reset);
        for (int i = LATENCY; i > 0; i--)
            pipe[i] = in_reset ? '0 : pipe[i - 1];
        pipe[0] = in_reset ? '0 : driven;
    endtask

    // ------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------

    // Each stage is modelled by what its registers stand for: the amplitude
    // from stage 2, the scaled square from stage 10 and the intensity from
    // stage 13. Every register loads only when its gate pulses, so pred_data
    // is known in every cycle, valid or not, including the flush in a reset.

    typedef struct {
        bit     known;
        int     amplitude;
        longint scaled;
        int     intensity;
    } content_t;

    bit          model_valid [LATENCY + 1];
    bit          model_swath [LATENCY + 1];
    bit          model_row_start;
    logic [39:0] model_column;
    bit          model_column_known = 1'b0;
    bit          model_write;
    bit          model_write_bank;
    logic [1:0]  model_write_word;
    logic [63:0] model_write_data;
    bit          model_write_known = 1'b0;
    bit          model_bank;
    logic [7:0]  model_window [5][5];
    bit          model_window_known [5];
    logic [63:0] model_coefficient [2][4];
    bit          model_coefficient_known [2][4];
    logic [11:0] model_gain;
    bit          model_gain_known = 1'b0;
    logic [11:0] model_flare;
    bit          model_flare_known = 1'b0;
    content_t    model_stage [2:LATENCY];

    int model_checked = 0;
    int model_reset_checked = 0;

    function automatic int amplitude_of(input logic [255:0] set);
        int sum;
        int tap;
        sum = 0;
        tap = 0;
        for (int row = 0; row < 5; row++)
            for (int column = 0; column < 5; column++)
                if (!((row == 0 || row == 4) && (column == 0 || column == 4))) begin
                    sum += int'(model_window[row][column]) * int'($signed(set[12 * tap +: 12]));
                    tap++;
                end
        return (sum + 1024) >>> 11;
    endfunction

    function automatic int intensity_of(input longint scaled, input logic [11:0] flare);
        longint sum;
        sum = scaled + longint'(flare);
        return sum > 4095 ? 4095 : int'(sum);
    endfunction

    initial begin
        for (int k = 2; k <= LATENCY; k++)
            model_stage[k].known = 1'b0;
        for (int column = 0; column < 5; column++)
            model_window_known[column] = 1'b0;
        for (int bank = 0; bank < 2; bank++)
            for (int word = 0; word < 4; word++)
                model_coefficient_known[bank][word] = 1'b0;
    end

    always @(posedge clk) begin
        bit          in_reset;
        bit          open [LATENCY + 1];
        bit          gain_open;
        bit          flare_open;
        bit          set_known;
        logic [255:0] set;

        // Gate enables before the edge
        in_reset = !rst_n;
        for (int k = 1; k <= LATENCY; k++)
            open[k] = model_valid[k - 1] || in_reset;
        gain_open  = (model_valid[8] && model_swath[8]) || in_reset;
        flare_open = (model_valid[11] && model_swath[11]) || in_reset;

        // Stages 14 down to 3
        for (int k = LATENCY; k > 2; k--) begin
            if (open[k]) begin
                model_stage[k] = model_stage[k - 1];
                if (k == 10) begin
                    model_stage[k].known  = model_stage[k - 1].known && model_gain_known;
                    model_stage[k].scaled = (longint'(model_stage[k - 1].amplitude) * longint'(model_stage[k - 1].amplitude)
                                             * longint'(model_gain) + 8192) >>> 14;
                end
                if (k == 13) begin
                    model_stage[k].known     = model_stage[k - 1].known && model_flare_known;
                    model_stage[k].intensity = intensity_of(model_stage[k - 1].scaled, model_flare);
                end
            end
        end

        // Stage 2 from the window and the selected bank
        if (open[2]) begin
            set_known = 1'b1;
            for (int column = 0; column < 5; column++)
                set_known &= model_window_known[column];
            for (int word = 0; word < 4; word++) begin
                set[64 * word +: 64] = model_coefficient[model_bank][word];
                set_known &= model_coefficient_known[model_bank][word];
            end
            model_stage[2].known     = set_known;
            model_stage[2].amplitude = amplitude_of(set);
        end

        // Gain and flare
        if (gain_open) begin
            model_gain       = cfg_gain;
            model_gain_known = !$isunknown(cfg_gain);
        end
        if (flare_open) begin
            model_flare       = cfg_flare;
            model_flare_known = !$isunknown(cfg_flare);
        end

        // Coefficient words
        for (int bank = 0; bank < 2; bank++)
            for (int word = 0; word < 4; word++)
                if ((model_write && model_write_bank == bank && model_write_word == word) || in_reset) begin
                    model_coefficient[bank][word]       = model_write_data;
                    model_coefficient_known[bank][word] = model_write_known;
                end

        // Window, newest column at index 4
        if (open[1]) begin
            for (int column = 0; column < 4; column++) begin
                for (int row = 0; row < 5; row++)
                    model_window[row][column] = model_window[row][column + 1];
                model_window_known[column] = model_window_known[column + 1];
            end
            for (int row = 0; row < 5; row++)
                model_window[row][4] = model_column[8 * (4 - row) +: 8];
            model_window_known[4] = model_column_known;
        end

        // Bank select
        if (in_reset)
            model_bank = 1'b1;
        else if (model_valid[0] && model_swath[0])
            model_bank = 1'b0;
        else if (model_valid[0] && model_row_start)
            model_bank = !model_bank;

        // Valids and tags
        for (int k = LATENCY; k > 0; k--) begin
            model_valid[k] = !in_reset && model_valid[k - 1];
            model_swath[k] = !in_reset && model_swath[k - 1];
        end

        // Boundary registers
        model_valid[0]     = !in_reset && col_valid;
        model_swath[0]     = !in_reset && col_swath_start;
        model_row_start    = !in_reset && col_row_start;
        model_column       = col_data;
        model_column_known = !$isunknown(col_data);
        model_write        = !in_reset && coef_write;
        model_write_bank   = coef_bank;
        model_write_word   = coef_word;
        model_write_data   = coef_data;
        model_write_known  = !$isunknown({coef_bank, coef_word, coef_data});

        // A shift edge opens every gate, and in a netlist it moves every
        // register along its chain, so the model drops all it holds
        if (scan_enable) begin
            for (int k = 2; k <= LATENCY; k++)
                model_stage[k].known = 1'b0;
            for (int column = 0; column < 5; column++)
                model_window_known[column] = 1'b0;
            for (int bank = 0; bank < 2; bank++)
                for (int word = 0; word < 4; word++)
                    model_coefficient_known[bank][word] = 1'b0;
            model_gain_known   = 1'b0;
            model_flare_known  = 1'b0;
            model_column_known = 1'b0;
            model_write_known  = 1'b0;
        end
    end

    always @(negedge clk) begin
        if (model_stage[LATENCY].known) begin
            model_checked++;
            if (!rst_n)
                model_reset_checked++;
            if (pred_data !== 12'(model_stage[LATENCY].intensity))
                fail($sformatf("pred_data %0d, the register model gives %0d (pred_valid %b, rst_n %b)",
                               pred_data, model_stage[LATENCY].intensity, pred_valid, rst_n));
        end
    end

    // ------------------------------------------------------------------------
    // Feedthroughs
    // ------------------------------------------------------------------------

    wire [SHARED_WIDTH-1:0] shared_inputs = {col_valid, col_row_start, col_swath_start, coef_bank,
                                             coef_word, coef_data, cfg_gain, cfg_flare};
    wire [SHARED_WIDTH-1:0] feedthroughs  = {col_valid_thru, col_row_start_thru, col_swath_start_thru, coef_bank_thru,
                                             coef_word_thru, coef_data_thru, cfg_gain_thru, cfg_flare_thru};

    int                      feedthrough_checks  = 0;
    bit                      feedthrough_started = 1'b0;
    logic [SHARED_WIDTH-1:0] feedthrough_last;
    bit   [SHARED_WIDTH-1:0] feedthrough_rose    = '0;
    bit   [SHARED_WIDTH-1:0] feedthrough_fell    = '0;
    logic [SHARED_WIDTH-1:0] shared_saved;
    bit   [31:0]             sweep_state;

    task automatic expect_copy(input string name, input logic [63:0] copy, input logic [63:0] source);
        if (copy !== source)
            fail($sformatf("%s_thru %0h, %s %0h at %.3f ns (rst_n %b, scan_enable %b)",
                           name, copy, name, source, $realtime, rst_n, scan_enable));
    endtask

    task automatic check_feedthroughs();
        feedthrough_checks++;
        expect_copy("col_valid",       64'(col_valid_thru),       64'(col_valid));
        expect_copy("col_row_start",   64'(col_row_start_thru),   64'(col_row_start));
        expect_copy("col_swath_start", 64'(col_swath_start_thru), 64'(col_swath_start));
        expect_copy("coef_bank",       64'(coef_bank_thru),       64'(coef_bank));
        expect_copy("coef_word",       64'(coef_word_thru),       64'(coef_word));
        expect_copy("coef_data",       coef_data_thru,            coef_data);
        expect_copy("cfg_gain",        64'(cfg_gain_thru),        64'(cfg_gain));
        expect_copy("cfg_flare",       64'(cfg_flare_thru),       64'(cfg_flare));

        // Settled rises and falls, so that a glitch inside one time step does not count
        if (feedthrough_started) begin
            feedthrough_rose |= ~feedthrough_last & feedthroughs;
            feedthrough_fell |= feedthrough_last & ~feedthroughs;
        end
        feedthrough_last    = feedthroughs;
        feedthrough_started = 1'b1;
    endtask

    // Every change on either side and every clock edge is checked 1 ps
    // later, so a copy that waits for a clock edge or a latch is caught
    always begin
        @(shared_inputs, feedthroughs, clk);
        fork
            #1ps check_feedthroughs();
        join_none
    end

    // The sweeps draw from their own xorshift generator and leave $urandom
    // alone, so the stimulus after them is the same as without them
    function automatic logic [31:0] sweep_random();
        sweep_state ^= sweep_state << 13;
        sweep_state ^= sweep_state >> 17;
        sweep_state ^= sweep_state << 5;
        return sweep_state;
    endfunction

    task automatic drive_shared(input bit idle);
        col_row_start   = 1'(sweep_random());
        col_swath_start = 1'(sweep_random());
        coef_bank       = 1'(sweep_random());
        coef_word       = 2'(sweep_random());
        coef_data       = {sweep_random(), sweep_random()};
        if (!idle) begin
            col_valid = 1'(sweep_random());
            cfg_gain  = 12'(sweep_random());
            cfg_flare = 12'(sweep_random());
        end
    endtask

    function automatic realtime inside_half();
        return half_period * (0.1 + 0.8 * real'(sweep_random() % 1024) / 1024.0);
    endfunction

    // Random shared inputs, changed at the falling edge and once more in
    // each half of the cycle. Changes stay a tenth of a half period clear of
    // the rising edge, so the stage-0 registers and the model take one
    // settled value. An idle sweep leaves col_valid and the settings alone.
    task automatic sweep_shared(input int cycles, input bit idle);
        realtime low;
        realtime high;

        // Read from the variables, not the continuous assignment, which may
        // not yet hold values driven earlier in the same time step
        shared_saved = {col_valid, col_row_start, col_swath_start, coef_bank, coef_word, coef_data, cfg_gain, cfg_flare};
        repeat (cycles) begin
            @(negedge clk);
            cycle++;
            advance_pipe(!rst_n);
            if (!scan_enable && cycle > 1)
                check_outputs();
            driven = '0;

            drive_shared(idle);
            low  = inside_half();
            high = inside_half();
            #(low);
            drive_shared(idle);
            #(half_period - low + high);
            drive_shared(idle);
        end
        {col_valid, col_row_start, col_swath_start, coef_bank, coef_word, coef_data, cfg_gain, cfg_flare} = shared_saved;
    endtask

    // ------------------------------------------------------------------------
    // Stimulus state
    // ------------------------------------------------------------------------

    int   next_column;
    int   row_index;
    int   swath_index;
    int   since_start;
    int   write_row;
    int   write_word;
    int   write_wait;
    int   write_before;
    logic write_pending;
    logic [255:0] bank_shadow [2];

    function automatic bit chance(input int percent);
        return int'($urandom % 100) < percent;
    endfunction

    task automatic idle_inputs();
        col_valid       = 1'b0;
        col_row_start   = 1'($urandom);
        col_swath_start = 1'($urandom);
        col_data        = {8'($urandom), 32'($urandom)};
        coef_write      = 1'b0;
        coef_bank       = 1'($urandom);
        coef_word       = 2'($urandom);
        coef_data       = {32'($urandom), 32'($urandom)};
        driven          = '0;
    endtask

    // Queue the set of the next row, written some cycles after this row has
    // started, or late, so that its last word comes just before the next row
    task automatic schedule_write(input int row, input int column);
        int next_row_start;

        next_row_start = column + 1;
        while (next_row_start < column_count && !column_memory[next_row_start][43])
            next_row_start++;
        write_row     = row;
        write_word    = 0;
        write_wait    = 1 + int'($urandom % write_delay_max);
        write_before  = chance(late_percent) ? next_row_start - 2 : 0;
        write_pending = (row < row_count) && coefficient_memory[row][257];
    endtask

    task automatic drive_write();
        logic [259:0] line;

        if (!write_pending)
            return;
        if (write_wait > 0) begin
            write_wait--;
            return;
        end
        if (next_column < write_before)
            return;
        if (gap_percent > 0 && chance(gap_percent))
            return;

        line       = coefficient_memory[write_row];
        coef_write = 1'b1;
        coef_bank  = line[256];
        coef_word  = 2'(write_word);
        coef_data  = line[64 * write_word +: 64];
        bank_shadow[line[256]][64 * write_word +: 64] = line[64 * write_word +: 64];
        write_word++;
        if (write_word == 4)
            write_pending = 1'b0;
    endtask

    task automatic drive_column();
        logic [43:0] line;

        if (next_column >= column_count)
            return;
        line = column_memory[next_column];

        // A row start waits for the set of its row, so no write reaches a bank in use
        if (line[43] && write_pending)
            return;
        if (gap_percent > 0 && chance(gap_percent))
            return;

        col_valid       = 1'b1;
        col_row_start   = line[43];
        col_swath_start = line[42];
        col_data        = line[39:0];

        if (line[42]) begin
            swath_index++;
            cfg_gain  = setting_memory[swath_index][23:12];
            cfg_flare = setting_memory[swath_index][11:0];
        end
        if (line[43]) begin
            row_index++;
            schedule_write(row_index + 1, next_column);
        end

        driven.valid   = 1'b1;
        driven.checked = since_start >= 4;
        driven.index   = next_column;
        since_start++;
        next_column++;
    endtask

    // ------------------------------------------------------------------------
    // Reset and restart
    // ------------------------------------------------------------------------

    // Banks may or may not survive a reset, so the bench writes bank 0 again before a swath restarts
    task automatic write_bank_zero();
        for (int w = 0; w < 4; w++) begin
            @(negedge clk);
            cycle++;
            advance_pipe(!rst_n);
            check_outputs();
            idle_inputs();
            coef_write = 1'b1;
            coef_bank  = 1'b0;
            coef_word  = 2'(w);
            coef_data  = bank_shadow[0][64 * w +: 64];
        end
        @(negedge clk);
        cycle++;
        advance_pipe(!rst_n);
        check_outputs();
        idle_inputs();
    endtask

    task automatic restart_at_swath(input int column);
        int rows_before;
        int swaths_before;

        rows_before = 0;
        swaths_before = 0;
        for (int i = 0; i < column; i++) begin
            rows_before += int'(column_memory[i][43]);
            swaths_before += int'(column_memory[i][42]);
        end
        next_column   = column;
        row_index     = rows_before - 1;
        swath_index   = swaths_before - 1;
        since_start   = 0;
        write_pending = 1'b0;
    endtask

    // Bank 0 of a row holds the last set written into bank 0 up to that row
    function automatic logic [255:0] bank_zero_at(input int row);
        for (int m = row; m >= 0; m--)
            if (coefficient_memory[m][257] && !coefficient_memory[m][256])
                return coefficient_memory[m][255:0];
        return '0;
    endfunction

    function automatic int swath_start_before(input int column);
        for (int i = column; i >= 0; i--)
            if (column_memory[i][42])
                return i;
        return 0;
    endfunction

    // Stop the stream and let the pipeline drain, so every stage gate is
    // closed and its registers hold the last column. The reset then has to
    // open them all and carry a dark column through to the output register.
    task automatic dark_reset();
        idle_inputs();
        col_data = '0;
        repeat (LATENCY + 4) begin
            @(negedge clk);
            cycle++;
            advance_pipe(!rst_n);
            check_outputs();
            idle_inputs();
            col_data = '0;
        end

        if (pred_data === cfg_flare)
            fail($sformatf("last prediction %0d equals the flare, so the dark reset shows nothing", pred_data));

        // Reset longer than the pipeline
        rst_n = 1'b0;
        repeat (FLUSH_CYCLES) begin
            @(negedge clk);
            cycle++;
            advance_pipe(1'b1);
            check_outputs();
            idle_inputs();
            col_data = '0;
        end
        rst_n = 1'b1;

        dark_level    = cfg_flare;
        dark_expected = 1'b1;
        dark_checked  = 0;
    endtask

    // Every coefficient word loads coef_data in a reset. Taps of -256 to 255
    // keep the flushed intensities apart and mostly below saturation.
    function automatic logic [63:0] small_coefficients();
        logic [63:0] word;
        word = 64'($urandom);
        for (int tap = 0; tap < 5; tap++)
            word[12 * tap +: 12] = 12'($signed(9'($urandom)));
        return word;
    endfunction

    // The first reset flushes random columns and coefficients into every
    // stage, so each stage holds other content than the stage before it. A
    // gate that opens while idle copies it forward, and the second reset
    // carries every stage out to pred_data.
    task automatic double_reset();
        int first_cycles;
        int idle_cycles;

        first_cycles = LATENCY + int'($urandom % 4);
        idle_cycles  = 1 + int'($urandom % 6);
        idle_inputs();
        coef_data = small_coefficients();

        // Low gain and flare until the swath restarts, for the same reason
        cfg_gain  = 12'(128 + $urandom % 384);
        cfg_flare = 12'($urandom % 64);
        rst_n = 1'b0;
        repeat (first_cycles) begin
            @(negedge clk);
            cycle++;
            advance_pipe(1'b1);
            check_outputs();
            idle_inputs();
            coef_data = small_coefficients();
        end
        rst_n = 1'b1;
        repeat (idle_cycles) begin
            @(negedge clk);
            cycle++;
            advance_pipe(1'b0);
            check_outputs();
            idle_inputs();
        end
        rst_n = 1'b0;
        repeat (FLUSH_CYCLES) begin
            @(negedge clk);
            cycle++;
            advance_pipe(1'b1);
            check_outputs();
            idle_inputs();
            coef_data = small_coefficients();
        end
        rst_n = 1'b1;
        $display("resets of %0d and %0d cycles, %0d idle cycles between, at cycle %0d",
                 first_cycles, FLUSH_CYCLES, idle_cycles, cycle);
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin
        real period_ns;
        int watchdog;
        bit restarted;
        bit flushed;
        int double_resets;
        int next_double;

        if ($value$plusargs("period_ns=%f", period_ns))
            half_period = period_ns * 0.5ns;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        void'($urandom(seed));
        sweep_state = 32'h2545_f491 ^ 32'(seed);

        // Run selection
        case (test_name)
            "basic": begin
                case_name = "tile_basic";
                write_delay_max = 2;
            end
            "random": case_name = "tile_random";
            "gaps": begin
                case_name = "tile_random";
                gap_percent = 30;
                late_percent = 25;
            end
            "late": begin
                case_name = "tile_random";
                late_percent = 100;
            end
            "extreme": begin
                case_name = "tile_extreme";
                gap_percent = 10;
            end
            "reset": begin
                case_name = "tile_basic";
                gap_percent = 15;
                reset_column = 1000;
            end
            "flush": begin
                case_name = "tile_basic";
                flush_column = 1500;
            end
            "gating": begin
                case_name = "tile_random";
                gap_percent = 20;
                double_period = 700;
            end
            default: begin
                $display("unknown test %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase

        count_memory[0] = '0;
        $readmemh({case_root, "/", case_name, "/counts.hex"}, count_memory);
        $readmemh({case_root, "/", case_name, "/col.hex"}, column_memory);
        $readmemh({case_root, "/", case_name, "/coef.hex"}, coefficient_memory);
        $readmemh({case_root, "/", case_name, "/pred.hex"}, prediction_memory);
        $readmemh({case_root, "/", case_name, "/cfg.hex"}, setting_memory);
        column_count = int'(count_memory[0]);
        row_count    = int'(count_memory[1]);
        swath_count  = int'(count_memory[2]);
        if (column_count == 0 || column_count > MAX_COLUMNS || row_count > MAX_ROWS || swath_count > MAX_SWATHS) begin
            $display("bad or missing vectors in %s/%s", case_root, case_name);
            $display("BENCH FAIL");
            $finish;
        end
        $display("test %s: case %s, %0d columns, %0d rows, %0d swaths, gaps %0d%%, seed %0d",
                 test_name, case_name, column_count, row_count, swath_count, gap_percent, seed);

        // Reset
        for (int i = 0; i <= LATENCY; i++)
            pipe[i] = '0;
        idle_inputs();
        cfg_gain  = 12'($urandom);
        cfg_flare = 12'($urandom);
        rst_n     = 1'b0;
        sweep_shared(RESET_SWEEP, 1'b0);
        repeat (RESET_CYCLES) begin
            @(negedge clk);
            cycle++;
            advance_pipe(1'b1);
            if (cycle > 1)
                check_outputs();
        end
        rst_n = 1'b1;
        sweep_shared(IDLE_SWEEP, 1'b1);

        // First set goes into bank 0 before the stream
        bank_shadow[0] = coefficient_memory[0][255:0];
        bank_shadow[1] = '0;
        write_bank_zero();
        restart_at_swath(0);

        // Stream
        watchdog = 40 * column_count + 2000;
        restarted = 0;
        flushed = 0;
        double_resets = 0;
        next_double = double_period;
        while (next_column < column_count || write_pending) begin
            @(negedge clk);
            cycle++;
            advance_pipe(!rst_n);
            check_outputs();
            if (cycle > watchdog) begin
                $display("ERROR watchdog at cycle %0d, column %0d", cycle, next_column);
                $display("BENCH FAIL");
                $finish;
            end

            if (!restarted && reset_column >= 0 && next_column >= reset_column) begin
                restarted = 1;
                idle_inputs();
                rst_n = 1'b0;
                repeat (RESET_CYCLES) begin
                    @(negedge clk);
                    cycle++;
                    advance_pipe(1'b1);
                    check_outputs();
                end
                rst_n = 1'b1;
                restart_at_swath(swath_start_before(next_column - 1));
                bank_shadow[0] = bank_zero_at(row_index + 1);
                write_bank_zero();
                $display("reset at cycle %0d, restart at column %0d", cycle, next_column);
                continue;
            end

            if (double_period > 0 && next_column >= next_double) begin
                next_double += double_period;
                double_resets++;
                double_reset();
                restart_at_swath(swath_start_before(next_column - 1));
                bank_shadow[0] = bank_zero_at(row_index + 1);
                write_bank_zero();
                continue;
            end

            // Stop after a column whose prediction differs from the flare
            if (!flushed && flush_column >= 0 && next_column >= flush_column && !write_pending
                    && prediction_memory[next_column - 1][13]
                    && prediction_memory[next_column - 1][11:0] != cfg_flare) begin
                flushed = 1;
                dark_reset();
                restart_at_swath(swath_start_before(next_column - 1));
                bank_shadow[0] = bank_zero_at(row_index + 1);
                write_bank_zero();
                $display("dark reset at cycle %0d, restart at column %0d", cycle, next_column);
                continue;
            end

            idle_inputs();
            drive_column();
            drive_write();
        end

        // Drain
        repeat (LATENCY + 6) begin
            @(negedge clk);
            cycle++;
            advance_pipe(!rst_n);
            check_outputs();
            idle_inputs();
        end

        // Scan shift, once every prediction has been checked
        scan_enable = 1'b1;
        sweep_shared(SCAN_SWEEP, 1'b0);
        scan_enable = 1'b0;

        $display("FIGURE cycles %0d", cycle);
        if (flush_column >= 0 && (!flushed || dark_checked < LATENCY))
            fail($sformatf("dark reset not applied, or %0d idle outputs checked after it", dark_checked));
        if (flush_column >= 0)
            $display("%0d idle outputs checked against the flare after the dark reset", dark_checked);
        if (double_period > 0 && double_resets < 3)
            fail($sformatf("%0d double resets applied, 3 expected", double_resets));
        if (double_period > 0 && model_reset_checked < 3 * FLUSH_CYCLES)
            fail($sformatf("%0d outputs checked against the register model in reset", model_reset_checked));
        $display("%0d outputs checked against the register model, %0d of them in reset", model_checked, model_reset_checked);
        if (feedthrough_checks < cycle)
            fail($sformatf("%0d feedthrough checks in %0d cycles", feedthrough_checks, cycle));
        if (~(feedthrough_rose & feedthrough_fell) != '0)
            fail($sformatf("feedthrough bits %h have not both risen and fallen", ~(feedthrough_rose & feedthrough_fell)));
        $display("%0d feedthrough checks", feedthrough_checks);
        $display("%0d predictions, %0d checked, %0d errors", predictions_seen, predictions_checked, errors);
        if (errors == 0 && predictions_seen >= column_count && predictions_checked > column_count / 2
                && model_checked > cycle / 2)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
