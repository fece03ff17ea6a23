// ============================================================================
// ddc_top_tb.sv  --  self-checking testbench of the comparator top
// ============================================================================

`timescale 1ns/1ps

module ddc_top_tb;

    // ------------------------------------------------------------------------
    // Geometry, sizes and register map
    // ------------------------------------------------------------------------

    localparam int ROW_BEATS     = 70;
    localparam int ROW_RESULTS   = 64;
    localparam int CAPTURE_LAG   = 140;
    localparam int BEAT_DEPTH    = 32768;
    localparam int CASE_SWATHS   = 32;
    localparam int MAX_SWATHS    = 64;
    localparam int MAX_ROWS      = 4096;
    localparam int APB_TIMEOUT   = 2000;
    localparam int STALL_LIMIT   = 20000;
    localparam int ERROR_LIMIT   = 40;

    localparam logic [11:0] CONTROL          = 12'h000;
    localparam logic [11:0] STATUS           = 12'h004;
    localparam logic [11:0] HEIGHT           = 12'h008;
    localparam logic [11:0] GAIN             = 12'h00C;
    localparam logic [11:0] FLARE            = 12'h010;
    localparam logic [11:0] EDGE             = 12'h014;
    localparam logic [11:0] FLOOR            = 12'h018;
    localparam logic [11:0] THRESHOLD        = 12'h01C;
    localparam logic [11:0] KERNEL_ADDRESS   = 12'h020;
    localparam logic [11:0] KERNEL_DATA_LOW  = 12'h024;
    localparam logic [11:0] KERNEL_DATA_HIGH = 12'h028;

    localparam logic [31:0] STATUS_PENDING      = 32'h01;
    localparam logic [31:0] STATUS_IDLE         = 32'h02;
    localparam logic [31:0] STATUS_DB_FRAMING   = 32'h04;
    localparam logic [31:0] STATUS_CAP_FRAMING  = 32'h08;
    localparam logic [31:0] STATUS_CAP_DROPPED  = 32'h10;
    localparam logic [31:0] STATUS_STICKY       = 32'h1C;

    // Half periods of pclk are uneven by 1 ps, so that its phase against clk
    // drifts through the run and the crossing is seen at many alignments.
    localparam real PCLK_HIGH_NS  = 2.502;
    localparam real PCLK_LOW_NS   = 2.501;
    localparam real PCLK_PHASE_NS = 1.37;

    // ------------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------------

    logic         clk              = 1'b0;
    logic         rst_n            = 1'b0;
    logic         db_valid         = 1'b0;
    logic         db_ready;
    logic [63:0]  db_data          = '0;
    logic         db_swath_start   = 1'b0;
    logic [2:0]   db_zone          = '0;
    logic         cap_valid        = 1'b0;
    logic         cap_ready;
    logic [79:0]  cap_data         = '0;
    logic         cap_swath_start  = 1'b0;
    logic         defect_valid;
    logic         defect_row_start;
    logic         defect_swath_start;
    logic [135:0] defect_data;
    logic         pclk             = 1'b0;
    logic         presetn          = 1'b0;
    logic         apb_psel         = 1'b0;
    logic         apb_penable      = 1'b0;
    logic         apb_pwrite       = 1'b0;
    logic [11:0]  apb_paddr        = '0;
    logic [31:0]  apb_pwdata       = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         test_mode        = 1'b0;
    logic         scan_enable      = 1'b0;
    logic [35:0]  scan_in          = '0;
    logic [35:0]  scan_out;

    ddc_top dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .db_valid           (db_valid),
        .db_ready           (db_ready),
        .db_data            (db_data),
        .db_swath_start     (db_swath_start),
        .db_zone            (db_zone),
        .cap_valid          (cap_valid),
        .cap_ready          (cap_ready),
        .cap_data           (cap_data),
        .cap_swath_start    (cap_swath_start),
        .defect_valid       (defect_valid),
        .defect_row_start   (defect_row_start),
        .defect_swath_start (defect_swath_start),
        .defect_data        (defect_data),
        .pclk               (pclk),
        .presetn            (presetn),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .test_mode          (test_mode),
        .scan_enable        (scan_enable),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real clock_half_ns = 0.5;

    initial begin
        real period_ns;
        period_ns = 1.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        clock_half_ns = period_ns / 2.0;
        forever begin
            #(clock_half_ns);
            clk = ~clk;
        end
    end

    initial begin
        #(PCLK_PHASE_NS);
        forever begin
            pclk = 1'b1;
            #(PCLK_HIGH_NS);
            pclk = 1'b0;
            #(PCLK_LOW_NS);
        end
    end

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    string       test_name = "workload";
    string       case_name = "";
    int unsigned seed      = 1;
    int          laps      = 1;
    int          errors    = 0;
    int          mismatches = 0;

    int unsigned db_random   = 32'h1234_5678;
    int unsigned cap_random  = 32'h8765_4321;
    int unsigned main_random = 32'h0bad_cafe;

    // case vectors
    logic [67:0]  db_memory     [0:BEAT_DEPTH-1];
    logic [83:0]  cap_memory    [0:BEAT_DEPTH-1];
    logic [139:0] expect_memory [0:BEAT_DEPTH-1];
    logic [95:0]  config_memory [0:CASE_SWATHS-1];
    logic [95:0]  index_memory  [0:CASE_SWATHS-1];
    logic [63:0]  kernel_memory [0:255];
    logic [31:0]  count_memory  [0:3];
    int           case_swaths = 0;

    // kernel table as written by the bench
    logic [63:0]  table_model [0:255];
    bit           table_known [0:255];

    // swaths as sent, a case repeated laps times
    int swath_case    [0:MAX_SWATHS-1];
    int swath_beats   [0:MAX_SWATHS-1];
    int swath_results [0:MAX_SWATHS-1];
    int swath_base    [0:MAX_SWATHS-1];
    int total_swaths  = 0;
    int total_beats   = 0;

    // sources
    bit streams_on        = 1'b0;
    int config_ready      = -1;
    int cap_start_allowed = MAX_SWATHS;
    int gap_percent       = 0;
    int resume_swath      = 0;
    int reset_epoch       = 0;

    int db_swath          = 0;
    int db_offset         = 0;
    int db_offered        = 0;
    int db_started        = -1;
    int db_junk           = 0;
    bit db_junk_active    = 1'b0;
    int db_gap            = 0;
    int db_extra_swath    = -1;
    int db_extra_offset   = -1;
    int db_start_cycle    [0:MAX_SWATHS-1];
    bit db_forbidden      = 1'b0;
    bit db_ready_low_due  = 1'b0;
    int db_steady_swath   = -1;
    int db_ready_drops    = 0;

    int cap_swath         = 0;
    int cap_offset        = 0;
    int cap_started       = -1;
    int cap_junk          = 0;
    bit cap_junk_active   = 1'b0;
    int cap_gap           = 0;
    int cap_extra_swath   = -1;
    int cap_extra_offset  = -1;
    int cap_start_epoch   [0:MAX_SWATHS-1];
    int capture_lag       = CAPTURE_LAG;
    bit lockstep_checked  = 1'b0;

    // captured swath with no database swath, sent between captured swaths
    int cap_orphan_beats  = 0;
    int cap_orphan_offset = 0;
    int cap_orphan_limit  = 0;
    int cap_orphan_flag   = -1;
    bit cap_orphan_active = 1'b0;

    // database pause with the captured stream running ahead
    bit db_paused         = 1'b0;
    bit cap_ahead         = 1'b0;
    int queue_taken       = 0;
    int queue_needed      = 0;
    int queue_most        = 0;
    int cap_held_off      = 0;

    // status bits that the traffic so far must have set
    bit expect_db_framing  = 1'b0;
    bit expect_cap_framing = 1'b0;
    bit expect_cap_dropped = 1'b0;
    int last_flag_cycle    = 0;

    // checker
    int exp_swath          = 0;
    int exp_offset         = 0;
    int results_seen       = 0;
    int results_skipped    = 0;
    int last_progress_cycle = 0;
    int measure_swath      = -1;
    int row_cycle          [0:MAX_ROWS-1];
    int first_result_cycle [0:MAX_SWATHS-1];
    int early_swath        = -1;

    // reset monitors
    int  reset_low_edges   = 0;
    int  reset_high_edges  = 1000;
    int  reset_last_low    = 0;
    bit  outputs_judged    = 1'b0;
    int  preset_low_edges  = 0;
    int  preset_high_edges = 1000;
    int  preset_last_low   = 0;
    bit  apb_judged        = 1'b0;

    // APB
    int  apb_accesses      = 0;
    int  apb_last_edges    = 0;
    logic [31:0] fork_rdata;
    bit  fork_error;
    bit  fork_aborted;
    int  watchdog_cycles   = 400000;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function automatic int unsigned next_random(input int unsigned state);
        int unsigned value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // The run ends only after the current time step, so code after
    // a failure may still run. It reports nothing more.
    bit finished = 1'b0;

    // counts at the start of the current test of the list
    int  test_errors_base     = 0;
    int  test_mismatches_base = 0;
    int  test_apb_base        = 0;
    bit  test_reported        = 1'b0;

    task automatic report_test();
        if (test_reported) begin
            return;
        end
        test_reported = 1'b1;
        $display("RESULT test=%s case=%s swaths=%0d results=%0d skipped=%0d mismatches=%0d apb=%0d errors=%0d cycles=%0d",
                 test_name, case_name, total_swaths, results_seen, results_skipped, mismatches - test_mismatches_base,
                 apb_accesses - test_apb_base, errors - test_errors_base, cycle);
    endtask

    task automatic finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        report_test();
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0 && mismatches == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic report_error(input string message);
        if (finished) begin
            return;
        end
        errors = errors + 1;
        $display("ERROR cycle %0d time %0t: %s", cycle, $time, message);
        if (errors >= ERROR_LIMIT) begin
            $display("ERROR too many errors, stopping");
            finish_run();
        end
    endtask

    task automatic report_stuck(input string message);
        if (finished) begin
            return;
        end
        report_error(message);
        $display("STATE db %0d/%0d valid %b ready %b | cap %0d/%0d valid %b ready %b | results %0d/%0d | config_ready %0d cap_started %0d db_started %0d",
                 db_swath, db_offset, db_valid, db_ready, cap_swath, cap_offset, cap_valid, cap_ready,
                 exp_swath, exp_offset, config_ready, cap_started, db_started);
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Case loading
    // ------------------------------------------------------------------------

    task automatic require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            report_stuck({"cannot open ", path});
        end
        $fclose(handle);
    endtask

    task automatic load_case();
        string folder;
        int    db_count;
        int    cap_count;
        int    expect_count;
        int    height;
        int    line;
        folder = {"tests/cases/", case_name, "/"};
        require_file({folder, "counts.hex"});
        require_file({folder, "db.hex"});
        require_file({folder, "cap.hex"});
        require_file({folder, "expect.hex"});
        require_file({folder, "config.hex"});
        require_file({folder, "kernel.hex"});
        require_file({folder, "index.hex"});
        $readmemh({folder, "counts.hex"}, count_memory);
        db_count     = int'(count_memory[0]);
        cap_count    = int'(count_memory[1]);
        expect_count = int'(count_memory[2]);
        case_swaths  = int'(count_memory[3]);
        if (db_count > BEAT_DEPTH || cap_count > BEAT_DEPTH || expect_count > BEAT_DEPTH
            || case_swaths > CASE_SWATHS || case_swaths < 1) begin
            report_stuck($sformatf("case %s too large for the bench: %0d %0d %0d %0d", case_name,
                                   db_count, cap_count, expect_count, case_swaths));
        end
        $readmemh({folder, "db.hex"}, db_memory);
        $readmemh({folder, "cap.hex"}, cap_memory);
        $readmemh({folder, "expect.hex"}, expect_memory);
        $readmemh({folder, "config.hex"}, config_memory);
        $readmemh({folder, "kernel.hex"}, kernel_memory);
        $readmemh({folder, "index.hex"}, index_memory);

        // vectors agree with their own index
        for (int j = 0; j < case_swaths; j++) begin
            height = int'(config_memory[j][95:84]);
            if (int'(index_memory[j][95:64]) + (height + 6) * ROW_BEATS > db_count
                || int'(index_memory[j][63:32]) + (height + 6) * ROW_BEATS > cap_count
                || int'(index_memory[j][31:0]) + height * ROW_RESULTS > expect_count) begin
                report_stuck($sformatf("case %s swath %0d runs past its files", case_name, j));
            end
            for (int k = 0; k < (height + 6) * ROW_BEATS; k++) begin
                line = int'(index_memory[j][95:64]) + k;
                if (db_memory[line][67] !== (k == 0)) begin
                    report_stuck($sformatf("case %s db line %0d swath start flag disagrees with index", case_name, line));
                end
                line = int'(index_memory[j][63:32]) + k;
                if (cap_memory[line][80] !== (k == 0)) begin
                    report_stuck($sformatf("case %s cap line %0d swath start flag disagrees with index", case_name, line));
                end
            end
        end

        // swaths as sent
        total_swaths = case_swaths * laps;
        if (total_swaths > MAX_SWATHS) begin
            report_stuck("too many swaths");
        end
        for (int v = 0; v < total_swaths; v++) begin
            swath_case[v] = v % case_swaths;
        end
        plan_swaths();
        for (int a = 0; a < 256; a++) begin
            table_known[a] = 1'b0;
            table_model[a] = '0;
        end
        $display("CASE %s: %0d swaths sent as %0d, %0d beats, %0d results each lap", case_name, case_swaths,
                 total_swaths, db_count, expect_count);
    endtask

    // Sizes and stream positions of the swaths named in swath_case
    task automatic plan_swaths();
        int base;
        int height;
        base = 0;
        for (int v = 0; v < total_swaths; v++) begin
            height                = int'(config_memory[swath_case[v]][95:84]);
            swath_beats[v]        = (height + 6) * ROW_BEATS;
            swath_results[v]      = height * ROW_RESULTS;
            swath_base[v]         = base;
            base                  = base + swath_beats[v];
            db_start_cycle[v]     = -1;
            cap_start_epoch[v]    = -1;
            first_result_cycle[v] = -1;
        end
        total_beats = base;
    endtask

    // Sends one swath of the case the given number of times
    task automatic repeat_case_swath(input int j, input int count);
        total_swaths = count;
        for (int v = 0; v < total_swaths; v++) begin
            swath_case[v] = j;
        end
        plan_swaths();
    endtask

    function automatic logic [95:0] swath_config(input int v);
        return config_memory[swath_case[v]];
    endfunction

    function automatic int db_line(input int v, input int offset);
        return int'(index_memory[swath_case[v]][95:64]) + offset;
    endfunction

    function automatic int cap_line(input int v, input int offset);
        return int'(index_memory[swath_case[v]][63:32]) + offset;
    endfunction

    function automatic int expect_line(input int v, input int offset);
        return int'(index_memory[swath_case[v]][31:0]) + offset;
    endfunction

    // ------------------------------------------------------------------------
    // Stream sources
    // ------------------------------------------------------------------------

    // The captured stream is kept about two rows behind the database: captured
    // beat g is offered only after database beat g + 140, or once the database
    // has sent the whole of that swath. A database swath start also waits for
    // its config commit and for the previous captured swath to have started,
    // which keeps every captured swath paired as the sender intends after a
    // compute reset.
    always @(posedge clk) begin
        bit          db_accepted;
        bit          cap_accepted;
        bit          hold;
        int          line;
        int          global;
        int unsigned draw;

        db_accepted  = (db_valid === 1'b1) && (db_ready === 1'b1);
        cap_accepted = (cap_valid === 1'b1) && (cap_ready === 1'b1);

        // captured beat (n-2, c) taken with database beat (n, c)
        if (lockstep_checked && db_accepted && !db_junk_active && db_swath >= resume_swath
            && db_offset >= CAPTURE_LAG
            && !(cap_accepted && !cap_junk_active && !cap_orphan_active && cap_swath == db_swath
                 && cap_offset == db_offset - CAPTURE_LAG)) begin
            report_error($sformatf("bench: database beat %0d of swath %0d taken without captured beat %0d",
                                   db_offset, db_swath, db_offset - CAPTURE_LAG));
        end

        // database beat taken
        if (db_accepted) begin
            last_progress_cycle = cycle;
            if (db_forbidden) begin
                report_error($sformatf("database beat accepted at swath %0d beat %0d while run = 0 at a swath boundary",
                                       db_swath, db_offset));
            end
            if (db_junk_active) begin
                db_junk           = db_junk - 1;
                expect_db_framing = 1'b1;
                last_flag_cycle   = cycle;
            end else begin
                if (db_swath_start === 1'b1 && db_offset != 0) begin
                    expect_db_framing = 1'b1;
                    last_flag_cycle   = cycle;
                end
                if (db_swath < resume_swath) begin
                    expect_db_framing = 1'b1;
                    last_flag_cycle   = cycle;
                end else if (db_offset == 0) begin
                    db_started             = db_swath;
                    db_start_cycle[db_swath] = cycle;
                end
                if (db_swath >= resume_swath && db_offset / ROW_BEATS >= 6 && db_offset % ROW_BEATS >= 6) begin
                    queue_needed = queue_needed + 1;
                end
                db_offset = db_offset + 1;
                if (db_offset == swath_beats[db_swath]) begin
                    db_swath  = db_swath + 1;
                    db_offset = 0;
                end
            end
        end

        // captured beat taken
        if (cap_accepted) begin
            last_progress_cycle = cycle;
            if (cap_junk_active) begin
                cap_junk           = cap_junk - 1;
                expect_cap_framing = 1'b1;
                last_flag_cycle    = cycle;
            end else if (cap_orphan_active) begin
                if (cap_orphan_offset == 0) begin
                    expect_cap_dropped = 1'b1;
                    last_flag_cycle    = cycle;
                end else if (cap_orphan_offset == cap_orphan_flag) begin
                    expect_cap_framing = 1'b1;
                    last_flag_cycle    = cycle;
                end
                cap_orphan_offset = cap_orphan_offset + 1;
            end else begin
                if (cap_offset == 0) begin
                    cap_started                = cap_swath;
                    cap_start_epoch[cap_swath] = reset_epoch;
                    if (cap_swath < resume_swath) begin
                        expect_cap_dropped = 1'b1;
                        last_flag_cycle    = cycle;
                    end
                end else begin
                    if (cap_swath_start === 1'b1) begin
                        expect_cap_framing = 1'b1;
                        last_flag_cycle    = cycle;
                    end
                    // A beat whose swath start was taken before the last
                    // compute reset lies outside a swath for the block
                    if (cap_start_epoch[cap_swath] != reset_epoch) begin
                        expect_cap_framing = 1'b1;
                        last_flag_cycle    = cycle;
                    end else if (cap_swath < resume_swath) begin
                        last_flag_cycle = cycle;
                    end
                end
                if (cap_start_epoch[cap_swath] == reset_epoch && cap_swath >= resume_swath
                    && cap_offset / ROW_BEATS >= 3 && cap_offset / ROW_BEATS < swath_beats[cap_swath] / ROW_BEATS - 3
                    && cap_offset % ROW_BEATS >= 3 && cap_offset % ROW_BEATS < ROW_BEATS - 3) begin
                    queue_taken = queue_taken + 1;
                end
                cap_offset = cap_offset + 1;
                if (cap_offset == swath_beats[cap_swath]) begin
                    cap_swath  = cap_swath + 1;
                    cap_offset = 0;
                end
            end
        end

        // next captured beat
        if (!(cap_valid === 1'b1 && !cap_accepted)) begin
            cap_valid <= 1'b0;
            if (cap_gap > 0) begin
                cap_gap = cap_gap - 1;
            end else if (streams_on && cap_junk > 0 && cap_offset == 0) begin
                cap_random      = next_random(cap_random);
                cap_valid       <= 1'b1;
                cap_swath_start <= 1'b0;
                cap_data        <= {cap_random[15:0], cap_random, cap_random};
                cap_junk_active   = 1'b1;
                cap_orphan_active = 1'b0;
            end else if (streams_on && cap_orphan_offset < cap_orphan_beats && cap_offset == 0) begin
                if (cap_orphan_offset < cap_orphan_limit) begin
                    cap_random        = next_random(cap_random);
                    cap_valid         <= 1'b1;
                    cap_swath_start   <= (cap_orphan_offset == 0 || cap_orphan_offset == cap_orphan_flag);
                    cap_data          <= {cap_random[15:0], ~cap_random, cap_random};
                    cap_junk_active   = 1'b0;
                    cap_orphan_active = 1'b1;
                end
            end else if (streams_on && cap_swath < total_swaths) begin
                global = swath_base[cap_swath] + cap_offset;
                hold   = !((global + capture_lag < db_offered) || (db_swath > cap_swath)
                           || (cap_ahead && db_swath == cap_swath));
                if (cap_offset == 0 && cap_swath > cap_start_allowed) begin
                    hold = 1'b1;
                end
                if (!hold && gap_percent > 0) begin
                    cap_random = next_random(cap_random);
                    draw       = cap_random;
                    if (draw % 100 < gap_percent) begin
                        hold    = 1'b1;
                        cap_gap = (draw[15:8] < 8) ? int'(draw[23:18]) : int'(draw[17:16]);
                    end
                end
                if (!hold) begin
                    line            = cap_line(cap_swath, cap_offset);
                    cap_valid       <= 1'b1;
                    cap_swath_start <= cap_memory[line][80]
                                       | (cap_swath == cap_extra_swath && cap_offset == cap_extra_offset);
                    cap_data        <= cap_memory[line][79:0];
                    cap_junk_active   = 1'b0;
                    cap_orphan_active = 1'b0;
                end
            end
        end

        // next database beat
        if (!(db_valid === 1'b1 && !db_accepted)) begin
            db_valid <= 1'b0;
            if (db_gap > 0) begin
                db_gap = db_gap - 1;
            end else if (streams_on && db_junk > 0 && db_offset == 0) begin
                db_random      = next_random(db_random);
                db_valid       <= 1'b1;
                db_swath_start <= 1'b0;
                db_zone        <= db_random[2:0];
                db_data        <= {db_random, ~db_random};
                db_junk_active = 1'b1;
            end else if (streams_on && db_swath < total_swaths) begin
                hold = db_paused;
                if (db_offset == 0 && (config_ready < db_swath || cap_started < db_swath - 1)) begin
                    hold = 1'b1;
                end
                if (!hold && gap_percent > 0) begin
                    db_random = next_random(db_random);
                    draw      = db_random;
                    if (draw % 100 < gap_percent) begin
                        hold   = 1'b1;
                        db_gap = (draw[15:8] < 8) ? int'(draw[23:18]) : int'(draw[17:16]);
                    end
                end
                if (!hold) begin
                    line           = db_line(db_swath, db_offset);
                    db_valid       <= 1'b1;
                    db_swath_start <= db_memory[line][67]
                                      | (db_swath == db_extra_swath && db_offset == db_extra_offset);
                    db_zone        <= db_memory[line][66:64];
                    db_data        <= db_memory[line][63:0];
                    db_junk_active = 1'b0;
                    db_offered     = swath_base[db_swath] + db_offset + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result checker
    // ------------------------------------------------------------------------

    task automatic report_mismatch(input logic [137:0] expected, input logic [137:0] got);
        logic [16:0] lane_expected;
        logic [16:0] lane_got;
        mismatches = mismatches + 1;
        if (mismatches <= 8) begin
            $display("MISMATCH cycle %0d swath %0d row %0d column %0d: swath_start %b/%b row_start %b/%b (expected/got)",
                     cycle, exp_swath, exp_offset / ROW_RESULTS + 3, exp_offset % ROW_RESULTS + 3,
                     expected[137], got[137], expected[136], got[136]);
            for (int s = 0; s < 8; s++) begin
                lane_expected = expected[17*s +: 17];
                lane_got      = got[17*s +: 17];
                if (lane_expected !== lane_got) begin
                    $display("MISMATCH   lane %0d expected flag %b context %0d residual %0d, got flag %b context %0d residual %0d",
                             s, lane_expected[16], lane_expected[15:14], $signed(lane_expected[13:0]),
                             lane_got[16], lane_got[15:14], $signed(lane_got[13:0]));
                end
            end
        end
    endtask

    always @(posedge clk) begin
        logic [137:0] expected;
        logic [137:0] got;
        int           row;
        if (outputs_judged) begin
            if (defect_valid !== 1'b0 && defect_valid !== 1'b1) begin
                report_error("defect_valid is unknown");
            end else if (defect_valid === 1'b1) begin
                last_progress_cycle = cycle;
                while (exp_swath < total_swaths && exp_offset >= swath_results[exp_swath]) begin
                    exp_swath  = exp_swath + 1;
                    exp_offset = 0;
                end
                if (exp_swath >= total_swaths) begin
                    report_error("result beat with no result due");
                end else begin
                    expected = expect_memory[expect_line(exp_swath, exp_offset)][137:0];
                    got      = {defect_swath_start, defect_row_start, defect_data};
                    if (got !== expected) begin
                        report_mismatch(expected, got);
                    end
                    if (exp_offset == 0) begin
                        first_result_cycle[exp_swath] = cycle;
                    end
                    if (!captured_taken(exp_swath, exp_offset) && early_swath != exp_swath) begin
                        early_swath = exp_swath;
                        report_error($sformatf("result row %0d column %0d of swath %0d left before its captured pixel was sent (captured stream at swath %0d beat %0d)",
                                               exp_offset / ROW_RESULTS + 3, exp_offset % ROW_RESULTS + 3, exp_swath,
                                               cap_swath, cap_offset));
                    end
                    if (exp_swath == measure_swath && exp_offset % ROW_RESULTS == 0) begin
                        row = exp_offset / ROW_RESULTS;
                        row_cycle[row] = cycle;
                    end
                    exp_offset   = exp_offset + 1;
                    results_seen = results_seen + 1;
                end
            end
        end
    end

    // Both frame flags go with defect_valid only, in reset too
    always @(posedge clk) begin
        if (outputs_judged && defect_valid === 1'b0
            && (defect_row_start !== 1'b0 || defect_swath_start !== 1'b0)) begin
            report_error($sformatf("defect_row_start %b and defect_swath_start %b with defect_valid low",
                                   defect_row_start, defect_swath_start));
        end
    end

    function automatic bit captured_taken(input int v, input int offset);
        int beat;
        beat = (offset / ROW_RESULTS + 3) * ROW_BEATS + offset % ROW_RESULTS + 3;
        return cap_swath > v || (cap_swath == v && cap_offset > beat);
    endfunction

    function automatic bit results_complete();
        int v;
        int offset;
        v      = exp_swath;
        offset = exp_offset;
        while (v < total_swaths && offset >= swath_results[v]) begin
            v      = v + 1;
            offset = 0;
        end
        return v >= total_swaths;
    endfunction

    function automatic bit swath_results_complete(input int v);
        return exp_swath > v || (exp_swath == v && exp_offset >= swath_results[v]);
    endfunction

    // ------------------------------------------------------------------------
    // Captured queue bound
    // ------------------------------------------------------------------------

    // Every inspected captured pixel taken stays in the queue until the
    // database beat that needs it has passed, so the pixels taken less those
    // needed never exceed the queue's 128 entries.
    localparam int QUEUE_ENTRIES = 128;

    always @(negedge clk) begin
        if (outputs_judged && queue_taken - queue_needed > queue_most) begin
            queue_most = queue_taken - queue_needed;
            if (queue_most > QUEUE_ENTRIES) begin
                report_error($sformatf("%0d captured pixels taken and not yet needed, more than the queue holds",
                                       queue_most));
            end
        end
        if (db_paused && cap_valid === 1'b1 && cap_ready === 1'b0) begin
            cap_held_off = cap_held_off + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Reset monitors
    // ------------------------------------------------------------------------

    // Both resets pass a two-flop synchroniser, so the synchronised compute
    // reset holds from the third clk edge after rst_n falls to the second edge
    // after it rises. The readies must be low over that span, and the output
    // valid one edge later, after its register has been cleared.
    always @(posedge clk) begin
        bit ready_due;
        bit valid_due;
        if (rst_n === 1'b0) begin
            reset_low_edges  = reset_low_edges + 1;
            reset_high_edges = 0;
        end else begin
            if (reset_high_edges == 0) begin
                reset_last_low = reset_low_edges;
            end
            reset_high_edges = reset_high_edges + 1;
            reset_low_edges  = 0;
        end
        ready_due = (rst_n === 1'b0 && reset_low_edges >= 3)
                    || (rst_n === 1'b1 && reset_last_low >= 3 && reset_high_edges <= 2);
        valid_due = (rst_n === 1'b0 && reset_low_edges >= 4)
                    || (rst_n === 1'b1 && reset_last_low >= 4 && reset_high_edges <= 2);
        if (reset_low_edges >= 4) begin
            outputs_judged <= 1'b1;
        end
        if (outputs_judged) begin
            if (db_ready !== 1'b0 && db_ready !== 1'b1) begin
                report_error("db_ready is unknown");
            end
            if (cap_ready !== 1'b0 && cap_ready !== 1'b1) begin
                report_error("cap_ready is unknown");
            end
            if (ready_due && db_ready !== 1'b0) begin
                report_error("db_ready high while the compute reset is asserted");
            end
            if (ready_due && cap_ready !== 1'b0) begin
                report_error("cap_ready high while the compute reset is asserted");
            end
            if (valid_due && defect_valid !== 1'b0) begin
                report_error("defect_valid high while the compute reset is asserted");
            end
            if (db_ready_low_due && db_ready !== 1'b0) begin
                report_error("db_ready high at a swath boundary with run = 0");
            end
            if (db_swath == db_steady_swath && db_offset != 0 && db_valid === 1'b1 && db_ready !== 1'b1) begin
                db_ready_drops = db_ready_drops + 1;
            end
        end
        if (cycle > watchdog_cycles) begin
            report_stuck("watchdog: run too long");
        end
        if (streams_on && cycle - last_progress_cycle > STALL_LIMIT) begin
            report_stuck("watchdog: no beat, result or APB access completed for too long");
        end
    end

    always @(posedge pclk) begin
        bit ready_due;
        if (presetn === 1'b0) begin
            preset_low_edges  = preset_low_edges + 1;
            preset_high_edges = 0;
        end else begin
            if (preset_high_edges == 0) begin
                preset_last_low = preset_low_edges;
            end
            preset_high_edges = preset_high_edges + 1;
            preset_low_edges  = 0;
        end
        ready_due = (presetn === 1'b0 && preset_low_edges >= 3)
                    || (presetn === 1'b1 && preset_last_low >= 3 && preset_high_edges <= 2);
        if (preset_low_edges >= 3) begin
            apb_judged <= 1'b1;
        end
        if (apb_judged) begin
            if (apb_pready !== 1'b0 && apb_pready !== 1'b1) begin
                report_error("apb_pready is unknown");
            end
            if (ready_due && apb_pready !== 1'b0) begin
                report_error("apb_pready high while the APB reset is asserted");
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    // One process drives the bus, so that the many call sites stay small. A
    // request is started in the setup phase just after the next pclk edge. An
    // APB reset ends the transfer at once, as a bus master in reset would.
    localparam int CHECK_NONE    = 0;
    localparam int CHECK_OK      = 1;
    localparam int CHECK_REFUSED = 2;

    int          apb_request_check    = CHECK_NONE;
    logic [31:0] apb_request_expected = '0;
    logic [31:0] apb_request_mask     = '0;
    bit          apb_request_write   = 1'b0;
    logic [11:0] apb_request_address = '0;
    logic [31:0] apb_request_wdata   = '0;
    int          apb_requests        = 0;
    int          apb_served          = 0;
    logic [31:0] apb_result_rdata    = '0;
    bit          apb_result_error    = 1'b0;
    bit          apb_result_aborted  = 1'b0;
    event        apb_done;

    initial begin
        int waits;
        forever begin
            @(posedge pclk);
            if (apb_requests != apb_served) begin
                apb_result_rdata   = '0;
                apb_result_error   = 1'b0;
                apb_result_aborted = 1'b0;
                waits              = 0;
                if (presetn !== 1'b1) begin
                    apb_result_aborted = 1'b1;
                end else begin
                    apb_psel    <= 1'b1;
                    apb_penable <= 1'b0;
                    apb_pwrite  <= apb_request_write;
                    apb_paddr   <= apb_request_address;
                    apb_pwdata  <= apb_request_write ? apb_request_wdata : 32'h0;
                    @(posedge pclk);
                    waits = 1;
                    if (presetn !== 1'b1) begin
                        apb_result_aborted = 1'b1;
                    end else begin
                        apb_penable <= 1'b1;
                        forever begin
                            @(posedge pclk);
                            waits = waits + 1;
                            if (presetn !== 1'b1) begin
                                apb_result_aborted = 1'b1;
                                break;
                            end
                            if (apb_pready === 1'b1) begin
                                break;
                            end
                            if (waits > APB_TIMEOUT) begin
                                report_stuck($sformatf("APB access to 0x%03h never completed", apb_request_address));
                            end
                        end
                        if (!apb_result_aborted) begin
                            apb_result_rdata    = apb_prdata;
                            apb_result_error    = apb_pslverr;
                            apb_psel            <= 1'b0;
                            apb_penable         <= 1'b0;
                            apb_accesses        = apb_accesses + 1;
                            apb_last_edges      = waits;
                            last_progress_cycle = cycle;
                            if (^apb_result_rdata === 1'bx && !apb_request_write) begin
                                report_error($sformatf("read of 0x%03h returned unknown bits", apb_request_address));
                            end
                            if (apb_result_error !== 1'b0 && apb_result_error !== 1'b1) begin
                                report_error($sformatf("access to 0x%03h returned an unknown PSLVERR",
                                                       apb_request_address));
                            end
                        end
                    end
                end
                check_transfer();
                apb_served = apb_served + 1;
                -> apb_done;
            end
        end
    end

    task automatic check_transfer();
        string kind;
        kind = apb_request_write ? "write" : "read";
        if (apb_request_check == CHECK_NONE) begin
            return;
        end
        if (apb_result_aborted) begin
            report_error($sformatf("%s of 0x%03h cut by an APB reset", kind, apb_request_address));
        end else if (apb_request_check == CHECK_OK) begin
            if (apb_result_error) begin
                report_error($sformatf("%s of 0x%03h (data 0x%08h) gave PSLVERR", kind, apb_request_address,
                                       apb_request_wdata));
            end else if ((apb_result_rdata & apb_request_mask) !== (apb_request_expected & apb_request_mask)) begin
                report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                       apb_request_address, apb_result_rdata, apb_request_expected,
                                       apb_request_mask));
            end
        end else begin
            if (!apb_result_error) begin
                report_error($sformatf("%s of 0x%03h completed without PSLVERR", kind, apb_request_address));
            end else if (!apb_request_write && apb_result_rdata !== 32'h0) begin
                report_error($sformatf("refused read of 0x%03h returned 0x%08h, expected 0", apb_request_address,
                                       apb_result_rdata));
            end
        end
    endtask

    task automatic apb_request(input int check, input bit write, input logic [11:0] address,
                               input logic [31:0] wdata, input logic [31:0] expected, input logic [31:0] mask);
        #0.01;
        apb_request_check    = check;
        apb_request_write    = write;
        apb_request_address  = address;
        apb_request_wdata    = wdata;
        apb_request_expected = expected;
        apb_request_mask     = mask;
        apb_requests         = apb_requests + 1;
        @(apb_done);
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output bit aborted);
        apb_request(CHECK_NONE, write, address, wdata, 32'h0, 32'h0);
        rdata   = apb_result_rdata;
        error   = apb_result_error;
        aborted = apb_result_aborted;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        apb_request(CHECK_OK, 1'b1, address, value, 32'h0, 32'h0);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        apb_request(CHECK_OK, 1'b0, address, 32'h0, 32'h0, 32'h0);
        value = apb_result_rdata;
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
        apb_request(CHECK_OK, 1'b0, address, 32'h0, expected, mask);
    endtask

    task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] wdata);
        apb_request(CHECK_REFUSED, write, address, wdata, 32'h0, 32'h0);
    endtask

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic compute_reset(input int clocks);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (clocks) @(negedge clk);
        rst_n = 1'b1;
        compute_reset_released();
    endtask

    // Status bits are cleared by the reset, so the expected ones restart too,
    // and so does the count of queued pixels.
    task automatic compute_reset_released();
        reset_epoch        = reset_epoch + 1;
        queue_taken        = 0;
        queue_needed       = 0;
        expect_db_framing  = 1'b0;
        expect_cap_framing = 1'b0;
        expect_cap_dropped = 1'b0;
    endtask

    task automatic apb_reset_assert();
        presetn     = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    // presetn falls in the middle of a pclk cycle and is held over the given
    // number of pclk edges.
    task automatic apb_reset(input int pclocks);
        @(negedge pclk);
        apb_reset_assert();
        repeat (pclocks) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
    endtask

    task automatic both_resets(input int pclocks);
        @(negedge pclk);
        apb_reset_assert();
        rst_n = 1'b0;
        repeat (pclocks) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        rst_n   = 1'b1;
        compute_reset_released();
    endtask

    // Waits until the setup phase of the next transfer lands in the first
    // pclk cycle after the synchronised APB reset releases.
    task automatic align_after_apb_reset();
        @(posedge pclk);
    endtask

    // Waits for the synchronised compute reset to release, two clk edges
    // after rst_n rises.
    task automatic align_after_compute_reset();
        wait_clk(2);
    endtask

    task automatic initial_reset();
        rst_n   = 1'b0;
        presetn = 1'b0;
        repeat (8) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        compute_reset_released();
        repeat (3) @(posedge pclk);
    endtask

    // ------------------------------------------------------------------------
    // Register defaults and configuration
    // ------------------------------------------------------------------------

    task automatic expect_defaults(input bit with_status);
        expect_register(CONTROL, 32'h0000_0000);
        if (with_status) begin
            expect_register(STATUS, STATUS_IDLE);
        end else begin
            expect_register(STATUS, 32'h0, STATUS_PENDING | STATUS_DB_FRAMING);
        end
        expect_register(HEIGHT, 32'h0000_0000);
        expect_register(GAIN, 32'h0000_0400);
        expect_register(FLARE, 32'h0000_0000);
        expect_register(EDGE, 32'h0000_0000);
        expect_register(FLOOR, 32'h0000_0000);
        expect_register(THRESHOLD, 32'h1010_1010);
        expect_register(KERNEL_ADDRESS, 32'h0000_0000);
    endtask

    task automatic write_settings(input int v);
        logic [95:0] settings;
        settings = swath_config(v);
        write_register(HEIGHT, {20'h0, settings[95:84]});
        write_register(GAIN, {20'h0, settings[83:72]});
        write_register(FLARE, {20'h0, settings[71:60]});
        write_register(EDGE, {16'h0, settings[59:44]});
        write_register(FLOOR, {20'h0, settings[43:32]});
        write_register(THRESHOLD, settings[31:0]);
    endtask

    // Commits the settings of swath v while its first database beat is held
    // back. The previous swath start must have taken its own commit by then.
    task automatic configure_swath(input int v, input bit after_reset = 1'b0,
                                   input logic [31:0] control = 32'h3, input int release_delay = 0);
        if (v > 0 && !after_reset) begin
            while (!(db_started >= v - 1)) @(posedge clk);
            expect_register(STATUS, 32'h0, STATUS_PENDING);
        end
        write_settings(v);
        db_forbidden = 1'b0;
        write_register(CONTROL, control);
        expect_register(CONTROL, control | 32'h2);
        expect_register(STATUS, STATUS_PENDING, STATUS_PENDING);
        if (release_delay > 0) begin
            wait_clk(release_delay);
        end
        config_ready = v;
    endtask

    // ------------------------------------------------------------------------
    // Kernel table
    // ------------------------------------------------------------------------

    function automatic logic [7:0] kernel_address(input int strip, input int zone, input int word);
        return {strip[2:0], zone[2:0], word[1:0]};
    endfunction

    task automatic program_kernel();
        bit          zone_used [0:7];
        int          next_address;
        int          address;
        int          line;
        int          programmed;
        for (int z = 0; z < 8; z++) begin
            zone_used[z] = 1'b0;
        end
        for (int j = 0; j < case_swaths; j++) begin
            for (int n = 0; n < swath_beats[j] / ROW_BEATS; n++) begin
                line = int'(index_memory[j][95:64]) + n * ROW_BEATS;
                zone_used[db_memory[line][66:64]] = 1'b1;
            end
        end
        next_address = -1;
        programmed   = 0;
        for (int s = 0; s < 8; s++) begin
            for (int z = 0; z < 8; z++) begin
                if (zone_used[z]) begin
                    for (int w = 0; w < 4; w++) begin
                        address = int'(kernel_address(s, z, w));
                        if (address != next_address) begin
                            write_register(KERNEL_ADDRESS, address);
                        end
                        write_register(KERNEL_DATA_LOW, kernel_memory[address][31:0]);
                        write_register(KERNEL_DATA_HIGH, kernel_memory[address][63:32]);
                        table_model[address] = kernel_memory[address];
                        table_known[address] = 1'b1;
                        next_address         = (address + 1) % 256;
                        programmed           = programmed + 1;
                    end
                end
            end
        end
        $display("KERNEL %0d words written", programmed);
    endtask

    task automatic expect_table_word(input int address);
        logic [31:0] low;
        logic [31:0] high;
        write_register(KERNEL_ADDRESS, address);
        read_register(KERNEL_DATA_LOW, low);
        read_register(KERNEL_DATA_HIGH, high);
        if (table_known[address] && {high, low} !== table_model[address]) begin
            report_error($sformatf("kernel word 0x%02h reads 0x%016h, expected 0x%016h", address, {high, low},
                                   table_model[address]));
        end
        expect_register(KERNEL_ADDRESS, (address + 1) % 256);
    endtask

    task automatic read_back_kernel();
        int count;
        count = 0;
        for (int a = 0; a < 256 && count < 3; a = a + 37) begin
            if (table_known[a]) begin
                expect_table_word(a);
                count = count + 1;
            end
        end
        for (int a = 255; a >= 0 && count < 4; a--) begin
            if (table_known[a]) begin
                expect_table_word(a);
                count = count + 1;
            end
        end
    endtask

    function automatic int used_table_address(input int strip, input int word);
        return int'(kernel_address(strip, int'(db_memory[db_line(0, 0)][66:64]), word));
    endfunction

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    task automatic start_traffic();
        streams_on          = 1'b1;
        last_progress_cycle = cycle;
    endtask

    task automatic expect_sticky_status();
        logic [31:0] expected;
        while (!(cycle > last_flag_cycle + 20)) @(posedge clk);
        expected = (expect_db_framing ? STATUS_DB_FRAMING : 32'h0)
                   | (expect_cap_framing ? STATUS_CAP_FRAMING : 32'h0)
                   | (expect_cap_dropped ? STATUS_CAP_DROPPED : 32'h0);
        expect_register(STATUS, expected, STATUS_STICKY);
    endtask

    task automatic clear_sticky_status();
        write_register(STATUS, STATUS_STICKY);
        expect_db_framing  = 1'b0;
        expect_cap_framing = 1'b0;
        expect_cap_dropped = 1'b0;
        expect_register(STATUS, 32'h0, STATUS_STICKY);
    endtask

    task automatic finish_traffic();
        while (!(results_complete() && db_swath >= total_swaths && cap_swath >= total_swaths)) @(posedge clk);
        wait_clk(200);
        expect_register(STATUS, STATUS_IDLE, STATUS_PENDING | STATUS_IDLE);
        expect_sticky_status();
    endtask

    task automatic configure_all(input int first);
        for (int v = first; v < total_swaths; v++) begin
            configure_swath(v);
        end
    endtask

    // After a compute reset the registers are back at their defaults with
    // run = 0, so traffic resumes at the next database swath start, which is
    // configured again. Results of the interrupted swaths are never due.
    task automatic resume_after_compute_reset(input bit check_defaults);
        int next;
        next = (db_offset == 0) ? db_swath : db_swath + 1;
        config_ready = next - 1;
        db_forbidden = 1'b1;
        resume_swath = next;
        align_after_compute_reset();
        expect_register(CONTROL, 32'h0);
        if (check_defaults) begin
            expect_defaults(1'b0);
        end
        if (cap_ready !== 1'b1) begin
            report_error("cap_ready still low long after the compute reset released");
        end
        while (exp_swath < next) begin
            results_skipped = results_skipped + swath_results[exp_swath] - exp_offset;
            exp_swath       = exp_swath + 1;
            exp_offset      = 0;
        end
        $display("RESET compute reset done, resuming at swath %0d (db at %0d/%0d, cap at %0d/%0d)", next,
                 db_swath, db_offset, cap_swath, cap_offset);
        configure_swath(next, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic run_plain();
        program_kernel();
        read_back_kernel();
        start_traffic();
        configure_all(0);
        finish_traffic();
    endtask

    task automatic run_workload();
        int   rows;
        real  pixels_per_cycle;
        measure_swath = total_swaths / 2;
        run_plain();
        rows = swath_results[measure_swath] / ROW_RESULTS;
        if (rows < 4) begin
            report_error("workload swath too short to measure");
        end else begin
            pixels_per_cycle = 8.0 * ROW_RESULTS * (rows - 2) / real'(row_cycle[rows - 1] - row_cycle[1]);
            $display("FIGURE pixels_per_cycle %0.2f", pixels_per_cycle);
            $display("MEASURE rows 1..%0d of swath %0d: %0d results in %0d cycles (%0.4f pixels per cycle)", rows - 1,
                     measure_swath, ROW_RESULTS * (rows - 2), row_cycle[rows - 1] - row_cycle[1], pixels_per_cycle);
            if (pixels_per_cycle < 7.3) begin
                report_error($sformatf("throughput %0.4f pixels per cycle is below 7.3", pixels_per_cycle));
            end
        end
    endtask

    task automatic run_stalls();
        gap_percent = 30;
        run_plain();
    endtask

    // Settings of the next swath are first written without a commit at a
    // varying distance after a database swath start, then H is committed before
    // the captured swath start (held back for it), then the rest is committed
    // again and merged. The swath start is released a varying number of cycles
    // after the commit.
    task automatic run_swaths();
        logic [95:0] settings;
        program_kernel();
        read_back_kernel();
        cap_start_allowed = -1;
        start_traffic();
        configure_swath(0);
        for (int v = 1; v < total_swaths; v++) begin
            while (!(db_started >= v - 1)) @(posedge clk);
            wait_clk((v * 3) % 11);
            write_register(GAIN, 32'h0000_0FFF);
            write_register(FLARE, 32'h0000_0FFF);
            write_register(EDGE, 32'h0000_0000);
            write_register(THRESHOLD, 32'h0000_0000);
            expect_register(STATUS, 32'h0, STATUS_PENDING);
            settings = swath_config(v);
            write_register(HEIGHT, {20'h0, settings[95:84]});
            write_register(CONTROL, 32'h3);
            if (cap_started >= v - 1) begin
                report_error($sformatf("captured swath %0d started before the early commit", v - 1));
            end
            cap_start_allowed = v - 1;
            expect_register(STATUS, STATUS_PENDING, STATUS_PENDING);
            write_settings(v);
            write_register(CONTROL, 32'h3);
            expect_register(CONTROL, 32'h3);
            wait_clk(v % 7);
            config_ready = v;
        end
        cap_start_allowed = MAX_SWATHS;
        while (!(db_started >= total_swaths - 1)) @(posedge clk);
        expect_register(STATUS, 32'h0, STATUS_PENDING);
        finish_traffic();
    endtask

    task automatic wait_db_position(input int v, input int offset);
        while (!(db_swath > v || (db_swath == v && db_offset >= offset))) @(posedge clk);
    endtask

    task automatic run_reset_compute();
        int address;
        program_kernel();
        start_traffic();
        configure_swath(0);
        configure_swath(1);

        // minimum length in mid-row, with an APB read in flight
        wait_db_position(1, 4 * ROW_BEATS + 17);
        fork
            begin
                apb_transfer(1'b0, HEIGHT, 32'h0, fork_rdata, fork_error, fork_aborted);
            end
            begin
                @(posedge pclk);
                compute_reset(4);
            end
        join
        // The read reaches the clk side before the reset, or after it and then
        // sees the default, unless it is refused.
        if (!fork_error && fork_rdata !== {20'h0, swath_config(1)[95:84]} && fork_rdata !== 32'h0) begin
            report_error($sformatf("read in flight over a compute reset returned 0x%08h without PSLVERR", fork_rdata));
        end
        resume_after_compute_reset(1'b1);
        configure_swath(3);

        // between the database and captured swath starts
        while (!(db_started >= 3)) @(posedge clk);
        wait_db_position(3, 23);
        if (cap_started >= 3) begin
            report_error("captured swath 3 started too early for the reset between swath starts");
        end
        compute_reset(4);
        resume_after_compute_reset(1'b0);
        while (!(cap_started >= 4)) @(posedge clk);
        wait_clk(30);
        if (!expect_cap_dropped) begin
            report_error("bench: no captured swath was dropped by the reset between swath starts");
        end
        expect_sticky_status();
        clear_sticky_status();
        configure_swath(5);

        // long reset with accesses started inside it
        wait_db_position(5, 2 * ROW_BEATS + 40);
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(4);
        address = used_table_address(2, 1);
        expect_refused(1'b1, HEIGHT, 32'h0000_0123);
        expect_refused(1'b1, KERNEL_ADDRESS, address);
        expect_refused(1'b1, KERNEL_DATA_LOW, 32'hDEAD_BEEF);
        expect_refused(1'b1, KERNEL_DATA_HIGH, 32'hFEED_F00D);
        expect_refused(1'b0, GAIN, 32'h0);
        // The last refused write leaves its data held on the request bus, so
        // that a setting which took it in reset shows in the defaults below
        expect_refused(1'b1, EDGE, 32'h5A5A_A5A5);
        @(negedge clk);
        rst_n = 1'b1;
        compute_reset_released();
        resume_after_compute_reset(1'b1);
        expect_table_word(address);
        for (int v = 7; v < total_swaths; v++) begin
            configure_swath(v);
        end
        finish_traffic();
        compute_reset_in_accesses();
    endtask

    // rst_n falls in pclk cycle k of an access (k = 0 is the setup phase),
    // the given number of clk cycles into it
    task automatic compute_reset_during(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                        input int k, input int delay);
        fork
            begin
                apb_transfer(write, address, wdata, fork_rdata, fork_error, fork_aborted);
            end
            begin
                @(posedge pclk);
                repeat (k) @(posedge pclk);
                wait_clk(delay);
                compute_reset(4);
            end
        join
    endtask

    // A cut access ran before the reset took hold, is refused with no effect,
    // or reached clk only after the release and ran there on the reset
    // values. The last only in the first cycles, because the acknowledge
    // takes at least three pclk edges to return, so a request has reached clk
    // by cycle span - 3. The access that follows in the first pclk cycle
    // after rst_n rises completes normally.
    task automatic compute_reset_in_accesses();
        logic [31:0] value;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] pattern;
        logic [63:0] old_word;
        logic [63:0] zero_word;
        logic [63:0] late_zero;
        int          span;
        int          address;
        int          refused;
        int          late;

        read_register(GAIN, value);
        span    = apb_last_edges;
        refused = 0;
        late    = 0;
        for (int k = 0; k <= span; k++) begin
            for (int delay = 0; delay < 5; delay = delay + 4) begin
                // read of a written setting
                write_register(GAIN, 32'h0000_0123 + k);
                compute_reset_during(1'b0, GAIN, 32'h0, k, delay);
                refused = refused + int'(fork_error);
                if (fork_error ? fork_rdata !== 32'h0
                               : (fork_rdata !== 32'h0000_0123 + k && fork_rdata !== 32'h0000_0400)) begin
                    report_error($sformatf("rst_n in cycle %0d of a read: data 0x%08h, PSLVERR %b", k, fork_rdata,
                                           fork_error));
                end
                late = late + int'(!fork_error && fork_rdata === 32'h0000_0400);
                if (!fork_error && fork_rdata === 32'h0000_0400 && k > span - 3) begin
                    report_error($sformatf("read cut by rst_n in cycle %0d ran after the release", k));
                end
                expect_register(GAIN, 32'h0000_0400);

                // kernel word write
                address = 8'h40 + 2 * k + delay;
                pattern = 32'hC300_0000 + 256 * k + delay;
                zero_word = {32'h0F0F_0000 + k, 32'h0000_F0F0 + delay};
                late_zero = {~pattern, 32'h0};
                write_register(KERNEL_ADDRESS, 32'h0);
                write_register(KERNEL_DATA_LOW, zero_word[31:0]);
                write_register(KERNEL_DATA_HIGH, zero_word[63:32]);
                write_register(KERNEL_ADDRESS, address);
                write_register(KERNEL_DATA_LOW, ~pattern);
                write_register(KERNEL_DATA_HIGH, pattern);
                old_word = {pattern, ~pattern};
                write_register(KERNEL_ADDRESS, address);
                write_register(KERNEL_DATA_LOW, pattern);
                compute_reset_during(1'b1, KERNEL_DATA_HIGH, ~pattern, k, delay);
                refused = refused + int'(fork_error);
                write_register(KERNEL_ADDRESS, address);
                read_register(KERNEL_DATA_LOW, low);
                read_register(KERNEL_DATA_HIGH, high);
                write_register(KERNEL_ADDRESS, 32'h0);
                read_register(KERNEL_DATA_LOW, value);
                read_register(KERNEL_DATA_HIGH, zero_word[63:32]);
                zero_word[31:0] = value;
                if (fork_error ? ({high, low} !== old_word || zero_word === late_zero)
                               : !({high, low} === {~pattern, pattern} && zero_word !== late_zero
                                   || {high, low} === old_word && zero_word === late_zero)) begin
                    report_error($sformatf("rst_n in cycle %0d of a kernel write: word 0x%016h, word 0 0x%016h, PSLVERR %b",
                                           k, {high, low}, zero_word, fork_error));
                end
                late = late + int'(!fork_error && zero_word === late_zero);
                if (!fork_error && zero_word === late_zero && k > span - 3) begin
                    report_error($sformatf("kernel write cut by rst_n in cycle %0d ran after the release", k));
                end
                table_model[address] = {high, low};
                table_known[address] = 1'b1;
                table_model[0]       = zero_word;
                table_known[0]       = 1'b1;
            end
        end

        // an access in the first pclk cycle after rst_n rises, at every phase
        for (int delay = 0; delay < 5; delay++) begin
            write_register(GAIN, 32'h0000_0ABC);
            @(posedge pclk);
            wait_clk(delay);
            compute_reset(4);
            write_register(GAIN, 32'h0000_0987 + delay);
            expect_register(GAIN, 32'h0000_0987 + delay);
        end
        $display("RESET rst_n in every cycle of %0d-edge accesses: of %0d cut accesses %0d refused, %0d ran after the release",
                 span, 4 * (span + 1), refused, late);
        if (refused == 0 || refused == 4 * (span + 1)) begin
            report_error("bench: the resets cut no access, or every one");
        end
    endtask

    task automatic run_reset_both();
        int offset;
        int delay;
        program_kernel();
        start_traffic();
        configure_swath(0);
        for (int event_number = 0; event_number < 2; event_number++) begin
            int v;
            v = (event_number == 0) ? 1 : resume_swath + 1;
            configure_swath(v, v == resume_swath);
            main_random = next_random(main_random);
            offset = int'(main_random % swath_beats[v]);
            delay  = int'(main_random[31:30]);
            wait_db_position(v, offset);
            $display("RESET both resets at swath %0d beat %0d, %0d pclk into a status read", v, offset, delay);
            fork
                begin
                    apb_transfer(1'b0, STATUS, 32'h0, fork_rdata, fork_error, fork_aborted);
                end
                begin
                    @(posedge pclk);
                    repeat (delay) @(posedge pclk);
                    both_resets(4);
                end
            join
            align_after_apb_reset();
            expect_defaults(1'b0);
            resume_after_compute_reset(1'b0);
        end
        for (int v = resume_swath + 1; v < total_swaths; v++) begin
            configure_swath(v);
        end
        finish_traffic();
    endtask

    // presetn falls in pclk cycle k of a transfer (k = 0 is the setup phase)
    // and the next transfer starts in the first pclk cycle after presetn
    // rises, before the synchronised release.
    task automatic apb_reset_during(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    input int k);
        fork
            begin
                apb_transfer(write, address, wdata, fork_rdata, fork_error, fork_aborted);
            end
            begin
                repeat (k) @(posedge pclk);
                apb_reset(4);
            end
        join
    endtask

    task automatic run_reset_apb();
        logic [31:0] value;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] pattern;
        int          span;
        int          address;
        int          k;
        program_kernel();
        start_traffic();
        configure_swath(0);

        // length of a plain transfer in pclk edges
        read_register(STATUS, value);
        span = apb_last_edges;
        $display("APB a read takes %0d pclk edges", span);

        // reads in traffic: exactly one address step, or none if the read never reached the clk side
        k = 0;
        for (int v = 1; v < total_swaths; v++) begin
            configure_swath(v);
            for (int n = 0; n < 3 && k <= span + 1; n++) begin
                address = 8 * k + 3;
                write_register(KERNEL_ADDRESS, address);
                apb_reset_during(1'b0, KERNEL_DATA_HIGH, 32'h0, k);
                read_register(KERNEL_ADDRESS, value);
                if (!fork_aborted && (fork_error || value !== address + 1)) begin
                    report_error($sformatf("read completed before the APB reset but address is 0x%02h", value));
                end
                if (value !== address && value !== address + 1) begin
                    report_error($sformatf("APB reset in cycle %0d of a read: kernel address 0x%02h, expected 0x%02h or 0x%02h",
                                           k, value, address, address + 1));
                end
                expect_register(HEIGHT, {20'h0, swath_config(v)[95:84]});
                k = k + 1;
            end
        end
        finish_traffic();

        // writes while stopped: the word and the address step land together or not at all
        write_register(CONTROL, 32'h0);
        for (k = 0; k <= span + 1; k++) begin
            address = 8'hC1 + 2 * k;
            pattern = 32'h5A00_0000 + k;
            write_register(KERNEL_ADDRESS, address);
            write_register(KERNEL_DATA_LOW, ~pattern);
            write_register(KERNEL_DATA_HIGH, pattern);
            table_model[address] = {pattern, ~pattern};
            table_known[address] = 1'b1;
            write_register(KERNEL_ADDRESS, address);
            write_register(KERNEL_DATA_LOW, pattern);
            apb_reset_during(1'b1, KERNEL_DATA_HIGH, ~pattern, k);
            read_register(KERNEL_ADDRESS, value);
            write_register(KERNEL_ADDRESS, address);
            read_register(KERNEL_DATA_LOW, low);
            read_register(KERNEL_DATA_HIGH, high);
            if (value === address + 1 && {high, low} === {~pattern, pattern}) begin
                table_model[address] = {~pattern, pattern};
            end else if (value === address && {high, low} === {pattern, ~pattern}) begin
                if (!fork_aborted) begin
                    report_error("write completed before the APB reset but took no effect");
                end
            end else begin
                report_error($sformatf("APB reset in cycle %0d of a kernel write: address 0x%02h word 0x%016h",
                                       k, value, {high, low}));
            end
        end
        expect_register(HEIGHT, {20'h0, swath_config(total_swaths - 1)[95:84]});
    endtask

    // The database stops for about a row while the captured stream runs on at
    // full rate until cap_ready holds it off. The first pause ends and the
    // swath runs on; the second ends in a compute reset of minimum length.
    localparam int PAUSE_CYCLES = 80;

    task automatic pause_database();
        int taken_before;
        queue_most   = 0;
        cap_held_off = 0;
        db_paused    = 1'b1;
        cap_ahead    = 1'b1;
        taken_before = queue_taken;
        wait_clk(PAUSE_CYCLES);
        $display("PAUSE at swath %0d beat %0d: %0d captured pixels taken, %0d at most in the queue, cap_ready low for %0d cycles",
                 db_swath, db_offset, queue_taken - taken_before, queue_most, cap_held_off);
        if (queue_taken == taken_before) begin
            report_error("no captured pixel taken while the database paused");
        end
        if (cap_held_off == 0) begin
            report_error("cap_ready never held off the captured stream while the database paused");
        end
        if (queue_most != QUEUE_ENTRIES) begin
            report_error($sformatf("the captured stream was held off at %0d queued pixels, not at the queue's %0d",
                                   queue_most, QUEUE_ENTRIES));
        end
    endtask

    task automatic run_pause();
        program_kernel();
        start_traffic();
        configure_swath(0);
        configure_swath(1);

        // pause and resume in mid-swath
        wait_db_position(0, 8 * ROW_BEATS + 20);
        pause_database();
        db_paused = 1'b0;
        cap_ahead = 1'b0;
        while (!swath_results_complete(0)) @(posedge clk);
        if (mismatches != 0) begin
            report_error("results after the database pause differ from the vectors");
        end

        // pause again and reset the compute domain while held off
        wait_db_position(1, 8 * ROW_BEATS + 33);
        pause_database();
        compute_reset(4);
        db_paused = 1'b0;
        cap_ahead = 1'b0;
        resume_after_compute_reset(1'b0);
        for (int v = resume_swath + 1; v < total_swaths; v++) begin
            configure_swath(v);
        end
        finish_traffic();
    endtask

    // ------------------------------------------------------------------------
    // Frame flags over a compute reset
    // ------------------------------------------------------------------------

    // swath of the swaths case with H = 3
    localparam int FLAG_SWATH = 2;

    task automatic compute_reset_before(input int edge_number, input int clocks);
        do begin
            @(negedge clk);
        end while (cycle != edge_number);
        rst_n = 1'b0;
        repeat (clocks) @(negedge clk);
        rst_n = 1'b1;
        compute_reset_released();
    endtask

    // The first swath measures the edge at which its result (3, 3) leaves,
    // counted from its database swath start. Each repeat is cut by rst_n
    // falling half a cycle before the edge three, two and then one edges
    // before that, and the last swath checks that the count still holds.
    task automatic run_reset_flags();
        int latency;
        int due;
        int v;
        repeat_case_swath(FLAG_SWATH, 5);

        // captured beat g offered with database beat g + 140
        capture_lag      = CAPTURE_LAG - 1;
        lockstep_checked = 1'b1;
        program_kernel();
        start_traffic();
        configure_swath(0);
        while (!swath_results_complete(0)) @(posedge clk);
        latency = first_result_cycle[0] - db_start_cycle[0];
        $display("FLAGS result (3, 3) of swath 0 left at edge %0d, %0d edges after its database swath start",
                 first_result_cycle[0], latency);

        configure_swath(1);
        v = 1;
        for (int early = 3; early >= 1; early--) begin
            while (!(db_started >= v)) @(posedge clk);
            due = db_start_cycle[v] + latency;
            if (cycle >= due - early - 1) begin
                report_stuck($sformatf("bench: swath %0d reached its reset point before the reset", v));
            end
            $display("FLAGS swath %0d: rst_n falls half a cycle before edge %0d, %0d before result (3, 3) at edge %0d",
                     v, due - early, early, due);
            compute_reset_before(due - early, 4);
            resume_after_compute_reset(1'b0);
            v = resume_swath;
        end

        while (!swath_results_complete(v)) @(posedge clk);
        if (first_result_cycle[v] - db_start_cycle[v] != latency) begin
            report_error($sformatf("bench: result (3, 3) of swath %0d left %0d edges after its start, not %0d", v,
                                   first_result_cycle[v] - db_start_cycle[v], latency));
        end
        finish_traffic();
    endtask

    // ------------------------------------------------------------------------
    // Swath start flag in a dropped captured swath
    // ------------------------------------------------------------------------

    localparam int DROPPED_BEATS  = 8 * ROW_BEATS;
    localparam int SHORTEST_BEATS = 6 * ROW_BEATS;

    // The captured stream sends a swath of random pixels with its own swath
    // start flag on beat 0 and a second one on beat flag_beat, and pauses
    // before beat first_part until the limit is raised.
    task automatic send_dropped_swath(input int flag_beat, input int first_part, input int beats = DROPPED_BEATS);
        cap_orphan_offset = 0;
        cap_orphan_flag   = flag_beat;
        cap_orphan_limit  = first_part;
        cap_orphan_beats  = beats;
    endtask

    task automatic run_dropped_swath();
        program_kernel();
        start_traffic();
        configure_swath(0);
        while (!(swath_results_complete(0) && cap_swath >= 1)) @(posedge clk);
        wait_clk(50);
        expect_register(STATUS, STATUS_IDLE, STATUS_PENDING | STATUS_IDLE);
        expect_sticky_status();
        clear_sticky_status();

        // no database swath waiting, second flag on beat 200
        send_dropped_swath(200, 200);
        while (cap_orphan_offset < 200) @(posedge clk);
        wait_clk(20);
        expect_register(STATUS, STATUS_CAP_DROPPED, STATUS_STICKY);
        write_register(STATUS, STATUS_CAP_DROPPED);
        expect_cap_dropped = 1'b0;
        expect_register(STATUS, 32'h0, STATUS_STICKY);
        cap_orphan_limit = DROPPED_BEATS;
        while (cap_orphan_offset < DROPPED_BEATS) @(posedge clk);
        wait_clk(20);
        expect_register(STATUS, STATUS_IDLE | STATUS_CAP_FRAMING);
        if (results_seen != swath_results[0]) begin
            report_error($sformatf("%0d results left during the dropped swath", results_seen - swath_results[0]));
        end
        clear_sticky_status();

        // database swath accepted near beat 100, second flag on beat 300
        write_settings(1);
        write_register(CONTROL, 32'h3);
        expect_register(STATUS, STATUS_PENDING, STATUS_PENDING);
        send_dropped_swath(300, DROPPED_BEATS);
        while (cap_orphan_offset < 100) @(posedge clk);
        config_ready = 1;
        while (!(db_started >= 1)) @(posedge clk);
        $display("DROP database swath 1 accepted at beat %0d of the dropped captured swath", cap_orphan_offset);
        if (cap_orphan_offset >= 300) begin
            report_error("bench: database swath 1 accepted after the second flag of the dropped swath");
        end
        while (!swath_results_complete(1)) @(posedge clk);
        expect_sticky_status();
        clear_sticky_status();

        // The dropped swath has six rows, the least a swath can have, and a
        // second flag on its last beat. That flag is still inside it, and the
        // flag of captured swath 2 right after it is the next swath start.
        write_settings(2);
        write_register(CONTROL, 32'h3);
        expect_register(STATUS, STATUS_PENDING, STATUS_PENDING);
        send_dropped_swath(SHORTEST_BEATS - 1, SHORTEST_BEATS, SHORTEST_BEATS);
        while (cap_orphan_offset < 100) @(posedge clk);
        config_ready = 2;
        while (!(db_started >= 2)) @(posedge clk);
        $display("DROP database swath 2 accepted at beat %0d of the six-row dropped captured swath", cap_orphan_offset);
        if (cap_orphan_offset >= SHORTEST_BEATS - 1) begin
            report_error("bench: database swath 2 accepted after the last beat of the six-row dropped swath");
        end
        finish_traffic();
    endtask

    task automatic run_kernel_write();
        int          address;
        logic [63:0] original;
        program_kernel();
        address  = used_table_address(3, 1);
        original = table_model[address];

        // run = 1 with nothing open
        write_register(CONTROL, 32'h1);
        write_register(KERNEL_ADDRESS, address);
        write_register(KERNEL_DATA_LOW, ~original[31:0]);
        expect_refused(1'b1, KERNEL_DATA_HIGH, ~original[63:32]);
        expect_register(KERNEL_ADDRESS, address);
        expect_table_word(address);

        // run = 1 in a swath
        start_traffic();
        configure_swath(0);
        wait_db_position(0, 3 * ROW_BEATS);
        write_register(KERNEL_ADDRESS, address);
        write_register(KERNEL_DATA_LOW, 32'hFFFF_FFFF);
        expect_refused(1'b1, KERNEL_DATA_HIGH, 32'h7FF7_FF7F);
        expect_register(KERNEL_ADDRESS, address);
        expect_table_word(address);
        configure_swath(1);

        // run = 0 while swath 1 is still open
        wait_db_position(1, ROW_BEATS + 10);
        write_register(CONTROL, 32'h0);
        db_steady_swath = 1;
        expect_register(STATUS, 32'h0, STATUS_IDLE);
        write_register(KERNEL_ADDRESS, address);
        write_register(KERNEL_DATA_LOW, 32'h8008_0080);
        expect_refused(1'b1, KERNEL_DATA_HIGH, 32'h0800_8008);
        expect_register(KERNEL_ADDRESS, address);
        expect_table_word(address);

        // run = 0 holds swath 2 at its start
        configure_swath(2, 1'b0, 32'h2);
        while (!(db_swath >= 2 && swath_results_complete(1))) @(posedge clk);
        // The captured stream stays ahead of every pixel that the open swath
        // needs, so its beats go on at one a cycle after run falls
        db_steady_swath = -1;
        if (db_ready_drops != 0) begin
            report_error($sformatf("db_ready fell %0d times inside swath 1 after run was cleared", db_ready_drops));
        end
        wait_clk(4);
        db_forbidden     = 1'b1;
        db_ready_low_due = 1'b1;
        wait_clk(300);
        begin
            logic [31:0] value;
            int          polls;
            polls = 0;
            do begin
                read_register(STATUS, value);
                polls = polls + 1;
            end while ((value & STATUS_IDLE) == 0 && polls < 40);
            if ((value & STATUS_IDLE) == 0) begin
                report_error("idle never set with run = 0 after the swath finished");
            end
        end
        expect_register(CONTROL, 32'h2);

        // stopped and idle: change the word, then restore it
        write_register(KERNEL_ADDRESS, address);
        write_register(KERNEL_DATA_LOW, ~original[31:0]);
        write_register(KERNEL_DATA_HIGH, ~original[63:32]);
        expect_register(KERNEL_ADDRESS, (address + 1) % 256);
        table_model[address] = ~original;
        expect_table_word(address);
        write_register(KERNEL_ADDRESS, address);
        write_register(KERNEL_DATA_LOW, original[31:0]);
        write_register(KERNEL_DATA_HIGH, original[63:32]);
        table_model[address] = original;
        expect_table_word(address);
        if (db_started >= 2) begin
            report_error("swath 2 started while run = 0");
        end

        // run again
        db_ready_low_due = 1'b0;
        db_forbidden     = 1'b0;
        write_register(CONTROL, 32'h1);
        while (!(db_started >= 2)) @(posedge clk);
        expect_register(STATUS, 32'h0, STATUS_PENDING);
        configure_all(3);
        finish_traffic();
    endtask

    task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask,
                                    input logic [31:0] default_value);
        logic [31:0] patterns [0:3];
        patterns[0] = 32'hFFFF_FFFF;
        patterns[1] = 32'hA5A5_A5A5;
        patterns[2] = 32'h5A5A_5A5A;
        patterns[3] = 32'h0000_0000;
        for (int p = 0; p < 4; p++) begin
            write_register(address, patterns[p]);
            expect_register(address, patterns[p] & mask);
        end
        write_register(address, default_value);
    endtask

    task automatic run_registers();
        logic [31:0] value;

        // defaults and read/write
        expect_defaults(1'b1);
        check_read_write(HEIGHT, 32'h0000_0FFF, 32'h0);
        check_read_write(GAIN, 32'h0000_0FFF, 32'h400);
        check_read_write(FLARE, 32'h0000_0FFF, 32'h0);
        check_read_write(EDGE, 32'h0000_FFFF, 32'h0);
        check_read_write(FLOOR, 32'h0000_0FFF, 32'h0);
        check_read_write(THRESHOLD, 32'hFFFF_FFFF, 32'h1010_1010);
        check_read_write(KERNEL_ADDRESS, 32'h0000_00FF, 32'h0);
        write_register(CONTROL, 32'h1);
        expect_register(CONTROL, 32'h1);
        write_register(CONTROL, 32'h0);
        expect_register(CONTROL, 32'h0);
        write_register(STATUS, 32'hFFFF_FFFF);
        expect_register(STATUS, STATUS_IDLE);
        expect_defaults(1'b1);

        // low address bits are ignored
        write_register(HEIGHT | 12'h003, 32'h0000_0ABC);
        expect_register(HEIGHT | 12'h001, 32'h0000_0ABC);
        write_register(HEIGHT, 32'h0);

        // unmapped offsets
        expect_refused(1'b0, 12'h02C, 32'h0);
        expect_refused(1'b0, 12'h030, 32'h0);
        expect_refused(1'b0, 12'h400, 32'h0);
        expect_refused(1'b0, 12'hFFC, 32'h0);
        expect_refused(1'b1, 12'h02C, 32'hFFFF_FFFF);
        expect_refused(1'b1, 12'h808, 32'hFFFF_FFFF);
        expect_defaults(1'b1);

        // kernel access, address step and wrap
        write_register(KERNEL_ADDRESS, 32'hFF);
        write_register(KERNEL_DATA_LOW, 32'h0123_4567);
        write_register(KERNEL_DATA_HIGH, 32'h89AB_CDEF);
        table_model[255] = 64'h89AB_CDEF_0123_4567;
        table_known[255] = 1'b1;
        expect_register(KERNEL_ADDRESS, 32'h00);
        expect_table_word(255);
        program_kernel();
        read_back_kernel();

        // beats outside a swath, then a misplaced swath start on each stream
        write_register(CONTROL, 32'h1);
        db_junk  = 3;
        cap_junk = 2;
        start_traffic();
        while (!(db_junk == 0 && cap_junk == 0)) @(posedge clk);
        expect_sticky_status();
        write_register(STATUS, STATUS_DB_FRAMING);
        expect_register(STATUS, STATUS_CAP_FRAMING, STATUS_STICKY);
        write_register(STATUS, STATUS_CAP_FRAMING | STATUS_PENDING | STATUS_IDLE);
        expect_register(STATUS, 32'h0, STATUS_STICKY);
        expect_db_framing  = 1'b0;
        expect_cap_framing = 1'b0;
        db_extra_swath   = 1;
        db_extra_offset  = 2 * ROW_BEATS + 5;
        cap_extra_swath  = 1;
        cap_extra_offset = ROW_BEATS + 9;
        configure_swath(0);
        configure_swath(1);
        wait_db_position(1, 3 * ROW_BEATS);
        expect_register(STATUS, 32'h0, STATUS_IDLE);
        while (!(cap_swath > 1 || (cap_swath == 1 && cap_offset > cap_extra_offset))) @(posedge clk);
        expect_sticky_status();
        clear_sticky_status();

        // junk between swaths
        if (total_swaths > 2) begin
            while (!(db_started >= 1)) @(posedge clk);
            db_junk = 4;
            while (!(db_junk == 0)) @(posedge clk);
            while (!(cap_swath >= 2)) @(posedge clk);
            cap_junk = 1;
            configure_all(2);
        end
        finish_traffic();
        clear_sticky_status();
    endtask

    // ------------------------------------------------------------------------
    // Test list
    // ------------------------------------------------------------------------

    // Sources, checker and expected status go back to the values that their
    // declarations give, so that the next test of a list starts as a run does
    task automatic clear_test_state();
        streams_on          = 1'b0;
        config_ready        = -1;
        cap_start_allowed   = MAX_SWATHS;
        gap_percent         = 0;
        resume_swath        = 0;

        db_swath            = 0;
        db_offset           = 0;
        db_offered          = 0;
        db_started          = -1;
        db_junk             = 0;
        db_junk_active      = 1'b0;
        db_gap              = 0;
        db_extra_swath      = -1;
        db_extra_offset     = -1;
        db_forbidden        = 1'b0;
        db_ready_low_due    = 1'b0;
        db_steady_swath     = -1;
        db_ready_drops      = 0;

        cap_swath           = 0;
        cap_offset          = 0;
        cap_started         = -1;
        cap_junk            = 0;
        cap_junk_active     = 1'b0;
        cap_gap             = 0;
        cap_extra_swath     = -1;
        cap_extra_offset    = -1;
        capture_lag         = CAPTURE_LAG;
        lockstep_checked    = 1'b0;

        cap_orphan_beats    = 0;
        cap_orphan_offset   = 0;
        cap_orphan_limit    = 0;
        cap_orphan_flag     = -1;
        cap_orphan_active   = 1'b0;

        db_paused           = 1'b0;
        cap_ahead           = 1'b0;
        queue_taken         = 0;
        queue_needed        = 0;
        queue_most          = 0;
        cap_held_off        = 0;

        expect_db_framing   = 1'b0;
        expect_cap_framing  = 1'b0;
        expect_cap_dropped  = 1'b0;
        last_flag_cycle     = cycle;

        exp_swath           = 0;
        exp_offset          = 0;
        results_seen        = 0;
        results_skipped     = 0;
        last_progress_cycle = cycle;
        measure_swath       = -1;
        early_swath         = -1;

        test_errors_base     = errors;
        test_mismatches_base = mismatches;
        test_apb_base        = apb_accesses;
        test_reported        = 1'b0;
    endtask

    // Case and laps of a test, unless the plusargs name them
    task automatic select_test(input string name);
        test_name = name;
        case (test_name)
            "workload":      case_name = "workload";
            "stalls":        case_name = "stalls";
            "zones":         case_name = "zones";
            "fields":        case_name = "fields";
            "swaths":        case_name = "swaths";
            "pause":         case_name = "stalls";
            "reset_flags":   case_name = "swaths";
            default:         case_name = "small";
        endcase
        case (test_name)
            "swaths":        laps = 2;
            "reset_compute": laps = 3;
            "reset_apb":     laps = 2;
            "reset_both":    laps = 2;
            default:         laps = 1;
        endcase
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("laps=%d", laps));
        db_random   = next_random(seed * 32'h9E37_79B9 + 32'h1111);
        cap_random  = next_random(seed * 32'h85EB_CA6B + 32'h2222);
        main_random = next_random(seed * 32'hC2B2_AE35 + 32'h3333);
        $display("TEST %s seed %0d", test_name, seed);
        case (test_name)
            "workload", "stalls", "zones", "fields", "swaths", "reset_compute", "reset_apb", "reset_both",
            "kernel_write", "registers", "pause", "reset_flags", "dropped_swath": ;
            default: report_stuck({"unknown test ", test_name});
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    // +test takes a comma-separated list. The tests run in turn, each on its
    // own case, with a compute reset of minimum length between two of them.
    string test_list [$];
    string test_now  = "";
    bit    test_done = 1'b0;
    event  test_start;

    initial begin
        string list;
        int    first;
        list = "workload";
        void'($value$plusargs("test=%s", list));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        first = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list.getc(i) == ",") begin
                test_list.push_back(list.substr(first, i - 1));
                first = i + 1;
            end
        end

        for (int t = 0; t < test_list.size(); t++) begin
            select_test(test_list[t]);
            if (t == 0) begin
                load_case();
                initial_reset();
            end else begin
                clear_test_state();
                compute_reset(4);
                load_case();
                align_after_compute_reset();
                repeat (3) @(posedge pclk);
            end
            test_now  = test_name;
            test_done = 1'b0;
            -> test_start;
            while (!test_done) @(posedge clk);
            test_now = "";
            if (!results_complete()) begin
                report_error("not every result arrived");
            end
            report_test();
        end
        finish_run();
    end

    // Each test has its own process, which keeps the compiled bench small

    task automatic wait_test(input string name, input string other = "");
        do begin
            @(test_start);
        end while (!(test_now == name || test_now == other));
    endtask

    initial forever begin
        wait_test("workload");
        run_workload();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("stalls");
        run_stalls();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("zones", "fields");
        run_plain();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("swaths");
        run_swaths();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("reset_compute");
        run_reset_compute();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("reset_apb");
        run_reset_apb();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("reset_both");
        run_reset_both();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("pause");
        run_pause();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("kernel_write");
        run_kernel_write();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("registers");
        run_registers();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("reset_flags");
        run_reset_flags();
        test_done = 1'b1;
    end

    initial forever begin
        wait_test("dropped_swath");
        run_dropped_swath();
        test_done = 1'b1;
    end

endmodule
