// ============================================================================
// ddc_apb_bridge.sv  --  APB3 slave and handshake into clk
// ============================================================================

module ddc_apb_bridge (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        clk,
    input  logic        rst_n,
    output logic        request_valid,
    output logic        request_write,
    output logic [11:0] request_address,
    output logic [31:0] request_wdata,
    input  logic        response_valid,
    input  logic [31:0] response_rdata,
    input  logic        response_error,
    input  logic        test_mode,
    input  logic        scan_enable
);

    // ------------------------------------------------------------------------
    // APB side (pclk)
    // ------------------------------------------------------------------------

    logic apb_reset_n;

    ddc_reset_sync u_reset_sync (
        .clk         (pclk),
        .test_mode   (test_mode),
        .reset_in_n  (presetn),
        .reset_out_n (apb_reset_n)
    );

    // Bus phase
    logic apb_psel_q;
    logic apb_penable_q;

    always_ff @(posedge pclk) begin
        apb_psel_q    <= apb_psel;
        apb_penable_q <= apb_penable;
    end

    // Access sequencing
    logic request_toggle;
    logic acknowledge_toggle;
    logic acknowledge_synced;
    logic acknowledge_seen;
    logic access_waiting;
    logic own_request;
    logic pready_q;
    logic pending;
    logic response_arrived;
    logic blocked;
    logic start;
    logic issue;
    logic complete;

    ddc_bit_sync u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_synced)
    );

    // An access waits while the clk side still owes an acknowledge, which
    // after an APB reset can be the answer to a request that the reset cut
    assign pending          = request_toggle ^ acknowledge_seen;
    assign response_arrived = acknowledge_synced ^ acknowledge_seen;
    assign blocked          = pending | response_arrived;
    assign start            = apb_psel_q & (~apb_penable_q | access_waiting);
    assign issue            = start & ~blocked & apb_reset_n;
    assign complete         = response_arrived & own_request & apb_reset_n;

    // The reset returns the request toggle to 0, which the clk side answers
    // without an access. The seen acknowledge has no reset and keeps following
    // the synchroniser, so every acknowledge still owed shows as pending.
    always_ff @(posedge pclk) begin
        if (!apb_reset_n) begin
            request_toggle <= 1'b0;
        end else begin
            request_toggle <= request_toggle ^ issue;
        end
    end

    always_ff @(posedge pclk) begin
        acknowledge_seen <= acknowledge_synced;
    end

    // A setup phase in the last cycles of the synchronised reset is held until
    // the release, because a master reset by presetn itself can start then
    always_ff @(posedge pclk) begin
        access_waiting <= start & (blocked | ~apb_reset_n);
    end

    always_ff @(posedge pclk) begin
        if (!apb_reset_n) begin
            own_request <= 1'b0;
            pready_q    <= 1'b0;
        end else begin
            own_request <= issue | (own_request & ~response_arrived);
            pready_q    <= complete;
        end
    end

    assign apb_pready = pready_q & apb_reset_n;

    // Held request, loaded from the bus in the access phase
    logic        held_clock;
    logic        held_valid;
    logic        held_write;
    logic [9:0]  held_address;
    logic [31:0] held_wdata;

    ddc_clock_gate u_held_gate (
        .clk         (pclk),
        .rst_n       (apb_reset_n),
        .enable      (issue),
        .scan_enable (scan_enable),
        .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
        if (!apb_reset_n) begin
            held_valid   <= 1'b0;
            held_write   <= 1'b0;
            held_address <= '0;
            held_wdata   <= '0;
        end else begin
            held_valid   <= 1'b1;
            held_write   <= apb_pwrite;
            held_address <= apb_paddr[11:2];
            held_wdata   <= apb_pwdata;
        end
    end

    // Read data and error
    logic        answer_error;
    logic [31:0] answer_rdata;
    logic        prdata_clock;

    ddc_clock_gate u_prdata_gate (
        .clk         (pclk),
        .rst_n       (apb_reset_n),
        .enable      (complete),
        .scan_enable (scan_enable),
        .gated_clk   (prdata_clock)
    );

    always_ff @(posedge prdata_clock) begin
        if (!apb_reset_n) begin
            apb_prdata  <= '0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_prdata  <= answer_rdata;
            apb_pslverr <= answer_error;
        end
    end

    // ------------------------------------------------------------------------
    // Register side (clk)
    // ------------------------------------------------------------------------

    logic request_synced;
    logic request_seen;
    logic request_taken;
    logic request_cancelled;
    logic captured_valid;
    logic request_change;
    logic busy;
    logic take;
    logic finish;
    logic dropped;
    logic live_response;
    logic refuse;
    logic answer;

    ddc_bit_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    // A request is taken only when the previous one is answered. The request
    // toggle changes under a request in progress only when an APB reset cuts
    // it, so that request is finished without an acknowledge. A request that
    // carries no held access, as after an APB reset, is acknowledged at once.
    assign request_change = request_synced ^ request_seen;
    assign busy           = request_seen ^ acknowledge_toggle;
    assign take           = request_change & ~busy & rst_n;
    assign finish         = busy & (response_valid | (request_taken & ~captured_valid));
    assign dropped        = request_cancelled | request_change;
    assign live_response  = response_valid & busy & ~dropped;
    assign refuse         = ~rst_n & (request_synced ^ acknowledge_toggle);
    assign answer         = (finish & ~dropped & rst_n) | refuse;

    // In reset both toggles follow the synchronised request toggle, so every
    // request is answered with an error and none runs after the release
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_seen       <= request_synced;
            acknowledge_toggle <= request_synced;
            request_taken      <= 1'b0;
            request_cancelled  <= 1'b0;
        end else begin
            request_taken     <= take;
            request_cancelled <= busy & ~finish & dropped;
            if (take) begin
                request_seen <= request_synced;
            end else if (finish & dropped) begin
                request_seen <= acknowledge_toggle;
            end
            if (finish & ~dropped) begin
                acknowledge_toggle <= request_seen;
            end
        end
    end

    assign request_valid = request_taken & captured_valid;

    // Request capture
    logic        capture_clock;
    logic [9:0]  captured_address;

    ddc_clock_gate u_capture_gate (
        .clk         (clk),
        .rst_n       (1'b1),
        .enable      (take),
        .scan_enable (scan_enable),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        captured_valid   <= held_valid;
        request_write    <= held_write;
        captured_address <= held_address;
        request_wdata    <= held_wdata;
    end

    assign request_address = {captured_address, 2'b00};

    // Response capture. The reset alone does not open the gate, because the
    // last answer may still be on its way into pclk.
    logic answer_clock;

    ddc_clock_gate u_answer_gate (
        .clk         (clk),
        .rst_n       (1'b1),
        .enable      (answer),
        .scan_enable (scan_enable),
        .gated_clk   (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
        if (live_response) begin
            answer_rdata <= response_rdata;
            answer_error <= response_error;
        end else begin
            answer_rdata <= '0;
            answer_error <= 1'b1;
        end
    end

endmodule
