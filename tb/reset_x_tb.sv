// ============================================================================
// reset_x_tb.sv  --  four-state reset simulation of the tile or the top
// ============================================================================

`timescale 1ns/100fs

module reset_x_tb;

    parameter string LEVEL = "top";

    localparam bit TOP = LEVEL == "top";

    // ------------------------------------------------------------------------
    // Timing and register map
    // ------------------------------------------------------------------------

    localparam real CLK_PERIOD_NS   = 1.0;
    localparam real PCLK_PERIOD_NS  = 5.0;

    // Minimum reset lengths: 4 cycles of its own clock for a reset alone, and
    // 4 pclk cycles for both together
    localparam real COMPUTE_RESET_NS = 4 * CLK_PERIOD_NS;
    localparam real APB_RESET_NS     = 4 * PCLK_PERIOD_NS;
    localparam real BOTH_RESET_NS    = 4 * PCLK_PERIOD_NS;

    // The top's outputs are judged from the fourth edge of a reset, the edge
    // at which the synchronised reset acts on every register. The tile's
    // rst_n is synchronous and acts at its first edge.
    localparam int JUDGE_EDGES   = TOP ? 4 : 1;

    // Synchroniser and unit reset register after the release
    localparam int RELEASE_EDGES = TOP ? 3 : 0;

    localparam int APB_LIMIT     = 64;
    localparam int ERROR_LIMIT   = 20;
    localparam real TIME_LIMIT_NS = 200000.0;

    localparam logic [11:0] CONTROL         = 12'h000;
    localparam logic [11:0] STATUS          = 12'h004;
    localparam logic [11:0] HEIGHT          = 12'h008;
    localparam logic [11:0] KERNEL_DATA_LOW = 12'h024;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk                = 1'b0;
    logic         rst_n              = 1'b1;
    logic         pclk               = 1'b0;
    logic         presetn            = 1'b1;

    logic         db_valid           = 1'b0;
    logic         db_ready;
    logic [63:0]  db_data            = '0;
    logic         db_swath_start     = 1'b0;
    logic [2:0]   db_zone            = '0;
    logic         cap_valid          = 1'b0;
    logic         cap_ready;
    logic [79:0]  cap_data           = '0;
    logic         cap_swath_start    = 1'b0;
    logic         defect_valid;
    logic         defect_row_start;
    logic         defect_swath_start;
    logic [135:0] defect_data;
    logic         apb_psel           = 1'b0;
    logic         apb_penable        = 1'b0;
    logic         apb_pwrite         = 1'b0;
    logic [11:0]  apb_paddr          = '0;
    logic [31:0]  apb_pwdata         = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [35:0]  top_scan_out;

    logic         col_valid          = 1'b0;
    logic         col_row_start      = 1'b0;
    logic         col_swath_start    = 1'b0;
    logic [39:0]  col_data           = '0;
    logic         coef_write         = 1'b0;
    logic         coef_bank          = 1'b0;
    logic [1:0]   coef_word          = '0;
    logic [63:0]  coef_data          = '0;
    logic [11:0]  cfg_gain           = '0;
    logic [11:0]  cfg_flare          = '0;
    logic         pred_valid;
    logic         pred_swath_start;
    logic [11:0]  pred_data;
    logic         col_valid_thru;
    logic         col_row_start_thru;
    logic         col_swath_start_thru;
    logic         coef_bank_thru;
    logic [1:0]   coef_word_thru;
    logic [63:0]  coef_data_thru;
    logic [11:0]  cfg_gain_thru;
    logic [11:0]  cfg_flare_thru;
    logic [3:0]   tile_scan_out;

    // Func mode, test_mode and scan_enable tied to 0
    if (TOP) begin : g_level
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
            .test_mode          (1'b0),
            .scan_enable        (1'b0),
            .scan_in            (36'd0),
            .scan_out           (top_scan_out)
        );
    end else begin : g_level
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
            .scan_enable          (1'b0),
            .scan_in              (4'd0),
            .scan_out             (tile_scan_out)
        );
    end

    // ------------------------------------------------------------------------
    // Run settings and random numbers
    // ------------------------------------------------------------------------

    int unsigned seed         = 0;
    int          window       = 300;
    int unsigned random_state = 32'h2545_f491;
    bit          apb_traffic  = 1'b0;

    function automatic int unsigned scramble(input int unsigned state);
        int unsigned value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    function int unsigned random_word();
        random_state = scramble(random_state);
        return random_state;
    endfunction

    function int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("window=%d", window));
        apb_traffic = seed != 0 || $test$plusargs("x_apb");
        random_state = scramble(32'h2545_f491 ^ (seed * 32'h9e37_79b9));
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // pclk starts at a phase drawn from the seed, in whole picoseconds
    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        int unsigned phase_seed;
        phase_seed = 0;
        void'($value$plusargs("seed=%d", phase_seed));
        #((scramble(phase_seed + 32'd77) % 5000) * 0.001);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD_NS / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD_NS / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Input drivers
    // ------------------------------------------------------------------------

    bit stream_traffic = 1'b0;
    bit apb_noise      = 1'b0;

    // Streams carry random beats with a swath start on about one in 16
    always @(negedge clk) begin
        if (stream_traffic) begin
            db_valid        <= random_below(4) != 0;
            db_data         <= {random_word(), random_word()};
            db_swath_start  <= random_below(16) == 0;
            db_zone         <= random_word();
            cap_valid       <= random_below(4) != 0;
            cap_data        <= {random_word(), random_word(), random_word()};
            cap_swath_start <= random_below(16) == 0;
            col_valid       <= random_below(4) != 0;
            col_row_start   <= random_below(8) == 0;
            col_swath_start <= random_below(32) == 0;
            col_data        <= {random_word(), random_word()};
            cfg_gain        <= random_word();
            cfg_flare       <= random_word();
        end else begin
            db_valid        <= 1'b0;
            db_swath_start  <= 1'b0;
            cap_valid       <= 1'b0;
            cap_swath_start <= 1'b0;
            col_valid       <= 1'b0;
            col_row_start   <= 1'b0;
            col_swath_start <= 1'b0;
        end
    end

    // Coefficient writes, before the first reset only
    bit coefficient_noise = 1'b0;

    always @(negedge clk) begin
        coef_write <= coefficient_noise && random_below(4) == 0;
        coef_bank  <= random_word();
        coef_word  <= random_word();
        coef_data  <= {random_word(), random_word()};
    end

    // Random APB pins, no protocol, before the first reset only
    always @(negedge pclk) begin
        if (apb_noise) begin
            apb_psel    <= random_word();
            apb_penable <= random_word();
            apb_pwrite  <= random_word();
            apb_paddr   <= random_word();
            apb_pwdata  <= random_word();
        end
    end

    // ------------------------------------------------------------------------
    // APB access
    // ------------------------------------------------------------------------

    int  apb_accesses  = 0;
    int  unknown_reads = 0;
    bit  apb_cut       = 1'b0;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
        int waits;
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = wdata;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        while (!apb_cut) begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                unknown_reads += !write && ^apb_prdata === 1'bx;
                break;
            end
            waits++;
            if (waits > APB_LIMIT) begin
                report($sformatf("no PREADY for the access to 0x%03h after %0d pclk cycles", address, APB_LIMIT));
                break;
            end
        end
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_accesses++;
    endtask

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset monitors
    // ------------------------------------------------------------------------

    // Judging starts at the edge where the first reset takes hold and never
    // stops. The idle flags also require the values that quiet inputs give.
    bit clk_judged   = 1'b0;
    bit pclk_judged  = 1'b0;
    bit compute_idle = 1'b0;
    bit apb_idle     = 1'b0;
    int clk_low_edges  = 0;
    int pclk_low_edges = 0;
    int clk_checks   = 0;
    int pclk_checks  = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            clk_low_edges = clk_low_edges + 1;
            if (clk_low_edges == JUDGE_EDGES) begin
                clk_judged   = 1'b1;
                compute_idle = 1'b1;
            end
        end else begin
            clk_low_edges = 0;
        end
    end

    always @(posedge pclk) begin
        if (presetn === 1'b0) begin
            pclk_low_edges = pclk_low_edges + 1;
            if (pclk_low_edges == JUDGE_EDGES) begin
                pclk_judged = 1'b1;
                apb_idle    = 1'b1;
            end
        end else begin
            pclk_low_edges = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    // Data outputs (defect_data, pred_data, apb_prdata) are not judged
    task automatic expect_known(input string name, input logic [63:0] value, input int width);
        logic [63:0] mask;
        mask = width >= 64 ? '1 : (64'd1 << width) - 64'd1;
        if (^(value & mask) === 1'bx) begin
            report($sformatf("%s is %0b", name, value & mask));
        end
    endtask

    always @(negedge clk) begin
        if (clk_judged) begin
            clk_checks++;
            if (TOP) begin
                expect_known("db_ready", db_ready, 1);
                expect_known("cap_ready", cap_ready, 1);
                expect_known("defect_valid", defect_valid, 1);
                expect_known("defect_row_start", defect_row_start, 1);
                expect_known("defect_swath_start", defect_swath_start, 1);
                expect_known("scan_out", top_scan_out, 36);
                if (compute_idle && defect_valid !== 1'b0) begin
                    report("defect_valid is not 0 with both inputs idle after reset");
                end
            end else begin
                expect_known("pred_valid", pred_valid, 1);
                expect_known("pred_swath_start", pred_swath_start, 1);
                expect_known("scan_out", tile_scan_out, 4);
                if (compute_idle && pred_valid !== 1'b0) begin
                    report("pred_valid is not 0 with col_valid low after reset");
                end
            end
        end
    end

    always @(negedge pclk) begin
        if (TOP && pclk_judged) begin
            pclk_checks++;
            expect_known("apb_pready", apb_pready, 1);
            expect_known("apb_pslverr", apb_pslverr, 1);
            if (apb_idle && apb_pready !== 1'b0) begin
                report("apb_pready is not 0 with no access after reset");
            end
        end
    end

    // Activity, so that the log shows what the traffic reached
    int input_beats   = 0;
    int output_beats  = 0;
    int unknown_beats = 0;

    always @(posedge clk) begin
        if (clk_judged && TOP) begin
            input_beats   += (db_valid & db_ready) === 1'b1;
            input_beats   += (cap_valid & cap_ready) === 1'b1;
            output_beats  += defect_valid === 1'b1;
            unknown_beats += defect_valid === 1'b1 && ^defect_data === 1'bx;
        end else if (clk_judged) begin
            input_beats   += col_valid === 1'b1;
            output_beats  += pred_valid === 1'b1;
            unknown_beats += pred_valid === 1'b1 && ^pred_data === 1'bx;
        end
    end

    // ------------------------------------------------------------------------
    // Reset sequences
    // ------------------------------------------------------------------------

    // Each reset edge falls at a random point within a pclk period, so both
    // synchronisers see it at a random phase. Clock edges lie on whole
    // picoseconds and reset edges half way between, to avoid a race.
    task automatic random_delay();
        #((1 + random_below(4999)) * 0.001 + 0.0005);
    endtask

    task automatic quiet_inputs();
        stream_traffic    = 1'b0;
        apb_noise         = 1'b0;
        coefficient_noise = 1'b0;
        apb_cut           = 1'b1;
        apb_psel          = 1'b0;
        apb_penable       = 1'b0;
    endtask

    task automatic settle(input string name);
        repeat (RELEASE_EDGES) @(posedge clk);
        repeat (window) @(posedge clk);
        $display("%s: %0d clk and %0d pclk cycles judged so far, %0d errors", name, clk_checks, pclk_checks,
                 errors);
    endtask

    task automatic both_resets();
        random_delay();
        quiet_inputs();
        rst_n   = 1'b0;
        presetn = TOP ? 1'b0 : 1'b1;
        #(TOP ? BOTH_RESET_NS : COMPUTE_RESET_NS);
        rst_n   = 1'b1;
        presetn = 1'b1;
        apb_cut = 1'b0;
        settle(TOP ? "both resets" : "reset");
    endtask

    task automatic compute_reset();
        random_delay();
        quiet_inputs();
        rst_n = 1'b0;
        #(COMPUTE_RESET_NS);
        rst_n   = 1'b1;
        apb_cut = 1'b0;
        settle("compute reset alone");
    endtask

    // The access in flight is cut by the reset at a random pclk edge
    task automatic apb_reset(input bit with_access);
        if (with_access) begin
            fork
                apb_access(1'b0, STATUS, 32'h0);
                begin
                    repeat (random_below(8)) @(posedge pclk);
                    random_delay();
                    quiet_inputs();
                    presetn = 1'b0;
                end
            join
        end else begin
            random_delay();
            quiet_inputs();
            presetn = 1'b0;
        end
        #(APB_RESET_NS);
        presetn = 1'b1;
        apb_cut = 1'b0;
        settle("APB reset alone");
    endtask

    // Traffic after a reset reads SRAM words that were never written, so
    // their X reaches the data paths while the control outputs are judged.
    // The APB request and acknowledge toggles have no reset, so after an X
    // start no access can complete, and the X run makes none unless +x_apb.
    task automatic traffic(input int cycles);
        compute_idle   = 1'b0;
        if (TOP && apb_traffic) begin
            apb_idle = 1'b0;
            apb_access(1'b1, HEIGHT, 32'h1);
            apb_access(1'b1, CONTROL, 32'h3);
        end
        stream_traffic = 1'b1;
        fork
            repeat (cycles) @(posedge clk);
            if (TOP && apb_traffic) begin
                repeat (cycles / 10) @(posedge clk);
                apb_access(1'b0, STATUS, 32'h0);
                apb_access(1'b0, KERNEL_DATA_LOW, 32'h0);
            end
        join
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        #0.001;
        if (seed == 0) begin
            $display("start state: every register X");
        end else begin
            $randomise_registers(g_level.dut, seed, "fakeregfile_128x64", "fakeram_256x64");
            stream_traffic    = 1'b1;
            apb_noise         = TOP;
            coefficient_noise = !TOP;
            repeat (random_below(200)) @(posedge clk);
        end

        both_resets();

        traffic(1000 + random_below(1000));
        compute_reset();

        if (TOP) begin
            traffic(200 + random_below(200));
            apb_reset(apb_traffic);
        end

        $display("reset_x level=%s seed=%0d clk_cycles=%0d pclk_cycles=%0d apb_accesses=%0d unknown_reads=%0d",
                 LEVEL, seed, clk_checks, pclk_checks, apb_accesses, unknown_reads,
                 " input_beats=%0d output_beats=%0d unknown_data_beats=%0d errors=%0d", input_beats, output_beats,
                 unknown_beats, errors);
        if (errors == 0 && clk_checks > 0 && (pclk_checks > 0 || !TOP)) begin
            $display("RESULT PASS");
        end else begin
            $display("RESULT FAIL");
        end
        $finish;
    end

    initial begin
        #(TIME_LIMIT_NS);
        $display("ERROR %0.3f ns: time limit reached", $realtime);
        $display("RESULT FAIL");
        $finish;
    end

endmodule
