// ============================================================================
// ddc_crossing.sv  --  register pair for a net between the strips
// ============================================================================

module ddc_crossing #(
    parameter int WIDTH = 1,
    parameter bit RESET = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] in,
    output logic [WIDTH-1:0] out
);

    logic [WIDTH-1:0] launch;
    logic [WIDTH-1:0] capture;

    // ------------------------------------------------------------------------
    // Launch, in the source strip
    // ------------------------------------------------------------------------

    // Only the launch rank takes the reset, so that no gate stands between
    // the wire and the capture rank. A reset of two cycles clears both ranks.
    if (RESET) begin : g_reset
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                launch <= '0;
            end else begin
                launch <= in;
            end
        end
    end else begin : g_plain
        always_ff @(posedge clk) begin
            launch <= in;
        end
    end

    // ------------------------------------------------------------------------
    // Capture, in the destination strip
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        capture <= launch;
    end

    assign out = capture;

endmodule
