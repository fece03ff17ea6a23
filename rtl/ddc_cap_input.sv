// ============================================================================
// ddc_cap_input.sv  --  captured input stage, swath matching and apron drop
// ============================================================================

module ddc_cap_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    input  logic        cap_valid,
    output logic        cap_ready,
    input  logic [79:0] cap_data,
    input  logic        cap_swath_start,

    input  logic        match_valid,
    input  logic [11:0] match_height,
    output logic        match_pop,

    output logic        queue_write,
    output logic [79:0] queue_data,
    input  logic        queue_read,

    output logic        cap_framing_error,
    output logic        cap_swath_dropped,
    output logic        busy
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        ready;
    logic        input_valid;
    logic [79:0] input_data;
    logic        input_swath_start;

    // The top holds the port's ready low from the first cycle of reset, one
    // cycle before this unit sees it. A beat seen in that cycle was never
    // accepted, and the reset clears it at the next edge.
    assign cap_ready = ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= cap_valid & cap_ready;
        end
    end

    always_ff @(posedge clk) begin
        input_data        <= cap_data;
        input_swath_start <= cap_swath_start;
    end

    // ------------------------------------------------------------------------
    // Swath framing
    // ------------------------------------------------------------------------

    // A swath start with no database swath to match opens a dropped swath.
    // Its height is unknown, so it lasts until the first swath start after
    // its first six rows, the least that a swath can have. A flag within
    // those rows is a flag inside a swath, and the beats are counted for it.
    logic        open;
    logic        dropping;
    logic [12:0] row;
    logic [6:0]  column;
    logic [12:0] last_row;

    logic        drop_framed;
    logic        starting;
    logic        in_swath;
    logic        in_drop;
    logic        row_end;
    logic        swath_end;
    logic        inspected;

    assign drop_framed = dropping & (row < 13'd6);
    assign starting    = input_valid & ~open & ~drop_framed & input_swath_start;
    assign in_swath    = input_valid & open;
    assign in_drop     = input_valid & drop_framed;
    assign row_end   = column == 7'd69;
    assign swath_end = row_end & (row == last_row);
    assign match_pop = starting & match_valid;

    assign inspected = in_swath & (row >= 13'd3) & (row <= last_row - 13'd3)
                     & (column >= 7'd3) & (column <= 7'd66);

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
            dropping <= 1'b0;
            row      <= 13'd0;
            column   <= 7'd0;
            last_row <= 13'd5;
        end else begin
            if (starting) begin
                open     <= match_valid;
                dropping <= ~match_valid;
                row      <= 13'd0;
                column   <= 7'd1;
                last_row <= {1'b0, match_height} + 13'd5;
            end else if (in_swath) begin
                open   <= ~swath_end;
                row    <= row_end ? row + 13'd1 : row;
                column <= row_end ? 7'd0 : column + 7'd1;
            end else if (in_drop) begin
                row    <= row_end ? row + 13'd1 : row;
                column <= row_end ? 7'd0 : column + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cap_framing_error <= 1'b0;
            cap_swath_dropped <= 1'b0;
        end else begin
            cap_framing_error <= input_valid & (open | drop_framed ? input_swath_start : ~input_swath_start & ~dropping);
            cap_swath_dropped <= starting & ~match_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Queue write
    // ------------------------------------------------------------------------

    logic write_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 1'b0;
        end else begin
            queue_write <= inspected;
        end
    end

    ddc_clock_gate u_write_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (inspected),
        .scan_enable (scan_enable),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
        queue_data <= input_data;
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // The count holds every pixel written or being written and not yet read.
    // The beat granted now is assumed to arrive, so ready for the next cycle
    // needs room for it and one more among the 128 entries.
    logic [7:0] occupancy;
    logic [7:0] occupancy_next;

    assign occupancy_next = occupancy + {7'd0, inspected} - {7'd0, queue_read};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 8'd0;
            ready     <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            ready     <= {1'b0, occupancy_next} + {8'd0, ready} <= 9'd127;
        end
    end

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= open | input_valid | queue_write;
        end
    end

endmodule
