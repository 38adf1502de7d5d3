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

    // Scan bypass
    assign reset = scan_mode ? !raw_reset_n : !reset_sync_stable_n;

endmodule
