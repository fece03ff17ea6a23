// ============================================================================
// ddc_db_input.sv  --  database input stage, framing and settings copy
// ============================================================================

module ddc_db_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    input  logic        db_valid,
    output logic        db_ready,
    input  logic [63:0] db_data,
    input  logic        db_swath_start,
    input  logic [2:0]  db_zone,

    input  logic        run,
    input  logic        commit_pending,
    output logic        commit_taken,
    input  logic [11:0] sw_height,
    input  logic [11:0] sw_gain,
    input  logic [11:0] sw_flare,
    input  logic [15:0] sw_edge,
    input  logic [11:0] sw_floor,
    input  logic [31:0] sw_threshold,
    output logic        db_framing_error,

    output logic [11:0] active_height,
    output logic [11:0] active_gain,
    output logic [11:0] active_flare,
    output logic [15:0] active_edge,
    output logic [11:0] active_floor,
    output logic [31:0] active_threshold,

    output logic        match_valid,
    output logic [11:0] match_height,
    input  logic        match_pop,

    input  logic        queue_write,

    output logic        beat_valid,
    output logic        beat_row_start,
    output logic        beat_swath_start,
    output logic [6:0]  beat_column,
    output logic [63:0] beat_data,
    output logic [2:0]  beat_zone,
    output logic        beat_fetch,
    output logic        beat_bank,

    output logic        busy
);

    localparam int BEAT_BITS = 79;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        ready;
    logic        input_valid;
    logic [63:0] input_data;
    logic        input_swath_start;
    logic [2:0]  input_zone;

    // The top holds the port's ready low from the first cycle of reset, one
    // cycle before this unit sees it. A beat seen in that cycle was never
    // accepted, and the reset clears it at the next edge.
    assign db_ready = ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= db_valid & db_ready;
        end
    end

    always_ff @(posedge clk) begin
        input_data        <= db_data;
        input_swath_start <= db_swath_start;
        input_zone        <= db_zone;
    end

    // ------------------------------------------------------------------------
    // Swath framing
    // ------------------------------------------------------------------------

    logic        open;
    logic [12:0] row;
    logic [6:0]  column;
    logic [12:0] last_row;

    logic        starting;
    logic        in_swath;
    logic        row_end;
    logic        swath_end;
    logic        open_next;
    logic [12:0] row_next;
    logic [6:0]  column_next;
    logic [12:0] start_last_row;

    assign starting  = input_valid & ~open & input_swath_start;
    assign in_swath  = input_valid & open;
    assign row_end   = column == 7'd69;
    assign swath_end = row_end & (row == last_row);

    assign start_last_row = (commit_pending ? {1'b0, sw_height} : {1'b0, active_height}) + 13'd5;

    always_comb begin
        open_next   = open;
        row_next    = row;
        column_next = column;
        if (starting) begin
            open_next   = 1'b1;
            row_next    = 13'd0;
            column_next = 7'd1;
        end else if (in_swath) begin
            open_next   = ~swath_end;
            row_next    = row_end ? row + 13'd1 : row;
            column_next = row_end ? 7'd0 : column + 7'd1;
        end
    end

    logic position_clock;

    ddc_clock_gate u_position_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (input_valid),
        .scan_enable (scan_enable),
        .gated_clk   (position_clock)
    );

    always_ff @(posedge position_clock) begin
        if (!rst_n) begin
            open     <= 1'b0;
            row      <= 13'd0;
            column   <= 7'd0;
            last_row <= 13'd5;
        end else begin
            open   <= open_next;
            row    <= row_next;
            column <= column_next;
            if (starting) begin
                last_row <= start_last_row;
            end
        end
    end

    // A swath start inside a swath is data, and a beat outside a swath is dropped
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            db_framing_error <= 1'b0;
        end else begin
            db_framing_error <= input_valid & (open ? input_swath_start : ~input_swath_start);
        end
    end

    // ------------------------------------------------------------------------
    // Settings copy
    // ------------------------------------------------------------------------

    logic copy_settings;
    logic settings_clock;

    assign copy_settings = starting & commit_pending;

    ddc_clock_gate u_settings_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (copy_settings),
        .scan_enable (scan_enable),
        .gated_clk   (settings_clock)
    );

    always_ff @(posedge settings_clock) begin
        if (!rst_n) begin
            active_height    <= 12'd0;
            active_gain      <= 12'd1024;
            active_flare     <= 12'd0;
            active_edge      <= 16'd0;
            active_floor     <= 12'd0;
            active_threshold <= 32'h1010_1010;
        end else begin
            active_height    <= sw_height;
            active_gain      <= sw_gain;
            active_flare     <= sw_flare;
            active_edge      <= sw_edge;
            active_floor     <= sw_floor;
            active_threshold <= sw_threshold;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_taken <= 1'b0;
        end else begin
            commit_taken <= copy_settings;
        end
    end

    // ------------------------------------------------------------------------
    // Swath match queue
    // ------------------------------------------------------------------------

    // Each accepted swath start leaves its height here until the captured
    // input matches a swath to it
    logic [1:0]  match_count;
    logic [1:0]  match_count_next;
    logic [11:0] match_entry [2];
    logic [11:0] start_height;
    logic        match_push;
    logic        match_clock;

    assign start_height = commit_pending ? sw_height : active_height;
    assign match_push   = starting;
    assign match_valid  = match_count != 2'd0;
    assign match_height = match_entry[0];

    always_comb begin
        match_count_next = match_count;
        if (match_push & ~match_pop) begin
            match_count_next = match_count + 2'd1;
        end else if (~match_push & match_pop) begin
            match_count_next = match_count - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            match_count <= 2'd0;
        end else begin
            match_count <= match_count_next;
        end
    end

    ddc_clock_gate u_match_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (match_push | match_pop),
        .scan_enable (scan_enable),
        .gated_clk   (match_clock)
    );

    always_ff @(posedge match_clock) begin
        if (match_pop) begin
            match_entry[0] <= (match_count == 2'd2) ? match_entry[1] : start_height;
        end else if (match_count == 2'd0) begin
            match_entry[0] <= start_height;
        end
        if ((match_count == 2'd2 && match_pop) || (match_count == 2'd1 && !match_pop)) begin
            match_entry[1] <= start_height;
        end
    end

    // ------------------------------------------------------------------------
    // Beat annotation
    // ------------------------------------------------------------------------

    logic            keep;
    logic            claim;
    logic            row_start;
    logic            fetch;
    logic            bank;
    logic [6:0]      beat_position;
    logic [BEAT_BITS-1:0] input_beat;

    assign keep          = starting | in_swath;
    assign beat_position = starting ? 7'd0 : column;
    assign row_start     = starting | (column == 7'd0);
    assign claim         = in_swath & (row >= 13'd6) & (row <= last_row) & (column >= 7'd6);

    // The set for row m+1 is fetched during row m, for rows whose predictions are used
    assign bank  = ~row[0];
    assign fetch = in_swath & (column == 7'd0) & (row >= 13'd3) & (row < last_row) & (last_row != 13'd5);

    assign input_beat = {claim, fetch, bank, row_start, starting, input_zone, beat_position, input_data};

    // ------------------------------------------------------------------------
    // Skid queue and credit gate
    // ------------------------------------------------------------------------

    // A beat that needs captured pixel (n-3, c-3) waits here until that pixel
    // has been sent to the queue, which it reaches at least 18 cycles before
    // the lane reads it. The two entries cover the beats already granted by the ready
    // register, so the gate never stalls the port register.
    logic [1:0]           skid_count;
    logic [1:0]           skid_count_next;
    logic [BEAT_BITS-1:0] skid_first;
    logic [BEAT_BITS-1:0] skid_second;
    logic [BEAT_BITS-1:0] head;
    logic                 head_valid;
    logic                 head_claim;
    logic                 pass;
    logic                 push;
    logic                 pop;
    logic [7:0]           credit;
    logic                 load_first;
    logic                 load_second;
    logic                 first_clock;
    logic                 second_clock;

    assign head_valid = (skid_count != 2'd0) | keep;
    assign head       = (skid_count != 2'd0) ? skid_first : input_beat;
    assign head_claim = head[BEAT_BITS-1];
    assign pass       = head_valid & (~head_claim | (credit != 8'd0));
    assign pop        = pass & (skid_count != 2'd0);
    assign push       = keep & ((skid_count != 2'd0) | ~pass);

    always_comb begin
        skid_count_next = skid_count;
        if (push & ~pop) begin
            skid_count_next = skid_count + 2'd1;
        end else if (~push & pop) begin
            skid_count_next = skid_count - 2'd1;
        end
    end

    assign load_first  = pop | (push & (skid_count == 2'd0));
    assign load_second = push & ((skid_count == 2'd2) | (skid_count == 2'd1 & ~pop));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            credit     <= 8'd0;
        end else begin
            skid_count <= skid_count_next;
            credit     <= credit + {7'd0, queue_write} - {7'd0, pass & head_claim};
        end
    end

    ddc_clock_gate u_first_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (load_first),
        .scan_enable (scan_enable),
        .gated_clk   (first_clock)
    );

    ddc_clock_gate u_second_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (load_second),
        .scan_enable (scan_enable),
        .gated_clk   (second_clock)
    );

    always_ff @(posedge first_clock) begin
        skid_first <= (pop & (skid_count == 2'd2)) ? skid_second : input_beat;
    end

    always_ff @(posedge second_clock) begin
        skid_second <= input_beat;
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // The beat granted now is assumed to arrive. Ready for the next cycle then
    // needs room for it and one more in the skid queue, and at a swath
    // boundary it also needs run and a free match entry. A wrong guess costs
    // one cycle.
    logic boundary_next;
    logic last_next;

    assign last_next     = open_next & (column_next == 7'd69) & (row_next == last_row);
    assign boundary_next = ~open_next | (ready & last_next);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ({1'b0, skid_count_next} + {2'd0, ready} <= 3'd1)
                   & (~boundary_next | (run & (match_count_next != 2'd2)));
        end
    end

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    logic beat_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= pass;
        end
    end

    ddc_clock_gate u_beat_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pass),
        .scan_enable (scan_enable),
        .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat_fetch       <= head[77];
        beat_bank        <= head[76];
        beat_row_start   <= head[75];
        beat_swath_start <= head[74];
        beat_zone        <= head[73:71];
        beat_column      <= head[70:64];
        beat_data        <= head[63:0];
    end

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    // The drain count covers the longest path from the beat register to the
    // output register and the coefficient fetch of a row
    logic [5:0] drain;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain <= 6'd0;
            busy  <= 1'b0;
        end else begin
            if (pass) begin
                drain <= 6'd40;
            end else if (drain != 6'd0) begin
                drain <= drain - 6'd1;
            end
            busy <= open | input_valid | (skid_count != 2'd0) | beat_valid | (drain != 6'd0);
        end
    end

endmodule
