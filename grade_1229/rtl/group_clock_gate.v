// ----------------------------------------------------------------------------
// group_clock_gate.v : group clock gate with its reset kept
// ----------------------------------------------------------------------------

module group_clock_gate (
    input  clk,
    input  reset,
    input  request,
    input  test_enable,
    output gated_clk
);

    // The reset is ORed in by a cell of its own, which layout keeps as it is,
    // so that a reset opens the gate from any state. Logic rebuilt by timing
    // repair had folded it into the request terms, where it held only in the
    // states that follow a reset.
    wire enable;

    OR2x2_ASAP7_75t_R u_reset_or (
        .Y (enable),
        .A (request),
        .B (reset)
    );

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
