// ----------------------------------------------------------------------------
// reset_sync.v : reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module reset_sync (
    input  clk,
    input  raw_reset_n,
    input  scan_mode,
    output reset
);

    // The raw pin goes to the D input rather than an asynchronous clear
    // because the kit's scan flop has no reset pin. The pin must therefore
    // stay low for at least two clock cycles.
    reg reset_sync_meta_n;
    reg reset_sync_stable_n;

    always @(posedge clk) begin
        reset_sync_meta_n   <= raw_reset_n;
        reset_sync_stable_n <= reset_sync_meta_n;
    end

    // Scan bypass. The raw pin is gated by a cell of its own, so that
    // synthesis cannot fold it into a multiplexer with a consensus term, and
    // scan_mode = 0 cuts the pin from everything but the synchronizer.
    wire bypass_reset;

    AND2x2_ASAP7_75t_R u_bypass_gate (
        .A (scan_mode),
        .B (!raw_reset_n),
        .Y (bypass_reset)
    );

    assign reset = bypass_reset | (!scan_mode && !reset_sync_stable_n);

endmodule
