// ============================================================================
// scan_flush_tb.sv  --  scan shift flush of every chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

`ifdef SCAN_FLUSH_TOP
    localparam int CHAINS = 36;
`else
    localparam int CHAINS = 4;
`endif
    localparam int MAX_CYCLES = 65536;
    localparam realtime HALF_PERIOD = 5ns;
    localparam realtime PCLK_PHASE  = 2.5ns;

    // ------------------------------------------------------------------------
    // Clocks and device in shift mode
    // ------------------------------------------------------------------------

    logic clk  = 1'b0;
    logic pclk = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    initial begin
        #(PCLK_PHASE);
        forever #(HALF_PERIOD) pclk = ~pclk;
    end

    wire [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

`ifdef SCAN_FLUSH_TOP
    ddc_top dut (
        .clk                (clk),
        .rst_n              (1'b1),
        .db_valid           (1'b0),
        .db_ready           (),
        .db_data            (64'd0),
        .db_swath_start     (1'b0),
        .db_zone            (3'd0),
        .cap_valid          (1'b0),
        .cap_ready          (),
        .cap_data           (80'd0),
        .cap_swath_start    (1'b0),
        .defect_valid       (),
        .defect_row_start   (),
        .defect_swath_start (),
        .defect_data        (),
        .pclk               (pclk),
        .presetn            (1'b1),
        .apb_psel           (1'b0),
        .apb_penable        (1'b0),
        .apb_pwrite         (1'b0),
        .apb_paddr          (12'd0),
        .apb_pwdata         (32'd0),
        .apb_prdata         (),
        .apb_pready         (),
        .apb_pslverr        (),
        .test_mode          (1'b1),
        .scan_enable        (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );
`else
    ddc_tile dut (
        .clk                  (clk),
        .rst_n                (1'b1),
        .col_valid            (1'b0),
        .col_row_start        (1'b0),
        .col_swath_start      (1'b0),
        .col_data             (40'd0),
        .coef_write           (1'b0),
        .coef_bank            (1'b0),
        .coef_word            (2'd0),
        .coef_data            (64'd0),
        .cfg_gain             (12'd0),
        .cfg_flare            (12'd0),
        .pred_valid           (),
        .pred_swath_start     (),
        .pred_data            (),
        .col_valid_thru       (),
        .col_row_start_thru   (),
        .col_swath_start_thru (),
        .coef_bank_thru       (),
        .coef_word_thru       (),
        .coef_data_thru       (),
        .cfg_gain_thru        (),
        .cfg_flare_thru       (),
        .scan_enable          (1'b1),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------

    // One line a traced chain: index, length, inverted, clock (0 clk, 1 pclk).
    // Chains left out of the table are driven low and not checked.
    int length   [CHAINS];
    bit inverted [CHAINS];
    bit on_pclk  [CHAINS];
    bit listed   [CHAINS];
    bit done     [CHAINS];
    int checked  [CHAINS];
    int errors   [CHAINS];
    int cycles;
    int seed;
    bit loaded = 1'b0;

    initial begin
        string table_file;
        int    file;
        int    index;
        int    chain_length;
        int    chain_inverted;
        int    chain_clock;

        for (int chain = 0; chain < CHAINS; chain++) begin
            listed[chain] = 1'b0;
            done[chain]   = 1'b1;
            on_pclk[chain] = 1'b0;
        end
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("FLUSH ERROR no +chains table");
            $finish;
        end
        if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
            $display("FLUSH ERROR +cycles missing or above %0d", MAX_CYCLES);
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        file = $fopen(table_file, "r");
        if (file == 0) begin
            $display("FLUSH ERROR cannot open %s", table_file);
            $finish;
        end
        while ($fscanf(file, "%d %d %d %d\n", index, chain_length, chain_inverted, chain_clock) == 4) begin
            if (index < 0 || index >= CHAINS || chain_length < 1) begin
                $display("FLUSH ERROR bad table line for chain %0d", index);
                $finish;
            end
            length[index]   = chain_length;
            inverted[index] = chain_inverted[0];
            on_pclk[index]  = chain_clock[0];
            listed[index]   = 1'b1;
            done[index]     = 1'b0;
        end
        $fclose(file);
        loaded = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Shift and compare, one process a chain
    // ------------------------------------------------------------------------

    // A bit driven before shift edge n leaves the chain before edge n + length,
    // so it is sampled at the falling edge ahead of that one
    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        wire shift_clock = on_pclk[chain] ? pclk : clk;
        bit  sent [MAX_CYCLES];
        bit  drive = 1'b0;
        int  count = 0;
        int  chain_seed;

        assign scan_in[chain] = drive;

        always @(negedge shift_clock) begin
            if (loaded && listed[chain] && !done[chain]) begin
                if (count == 0) begin
                    chain_seed = seed * 1000 + chain;
                end
                if (count >= length[chain]) begin
                    bit expected;
                    expected = sent[count - length[chain]] ^ inverted[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4) begin
                            $display("FLUSH MISMATCH chain %0d bit %0d expected %b seen %b at %0t",
                                     chain, count - length[chain], expected, scan_out[chain], $time);
                        end
                        errors[chain]++;
                    end
                end
                if (count < cycles) begin
                    sent[count] = $random(chain_seed) & 1;
                    drive       = sent[count];
                end else begin
                    drive = 1'b0;
                end
                count++;
                if (count == cycles + length[chain]) begin
                    done[chain] = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // End of flush and summary
    // ------------------------------------------------------------------------

    function automatic bit all_done();
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!done[chain]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    initial begin
        longint limit;
        int     longest;

        wait (loaded);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (listed[chain] && length[chain] > longest) begin
                longest = length[chain];
            end
        end
        limit = cycles + longest + 16;
        for (longint cycle = 0; cycle < limit && !all_done(); cycle++) begin
            @(posedge clk);
        end
        repeat (2) @(posedge clk);

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (listed[chain]) begin
                $display("FLUSH chain %0d length %0d inverted %0d checked %0d errors %0d",
                         chain, length[chain], inverted[chain], checked[chain], errors[chain]);
            end
        end
        if (all_done()) begin
            $display("FLUSH DONE cycles %0d seed %0d", cycles, seed);
        end else begin
            $display("FLUSH TIMEOUT after %0d cycles", limit);
        end
        $finish;
    end

endmodule
