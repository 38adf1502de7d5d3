// ----------------------------------------------------------------------------
// proof_clock.v : clock of the formal proofs, one phase a step
// ----------------------------------------------------------------------------

module proof_clock (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

endmodule
