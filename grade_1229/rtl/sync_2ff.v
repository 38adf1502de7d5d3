// ----------------------------------------------------------------------------
// sync_2ff.v : two-flop level synchronizer
// ----------------------------------------------------------------------------

module sync_2ff (
    input  clk,
    input  reset,
    input  d,
    output q
);

    reg sync_meta;
    reg sync_stable;

    always @(posedge clk) begin
        if (reset) begin
            sync_meta   <= 1'b0;
            sync_stable <= 1'b0;
        end else begin
            sync_meta   <= d;
            sync_stable <= sync_meta;
        end
    end

    assign q = sync_stable;

endmodule
