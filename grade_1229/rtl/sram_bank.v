// ----------------------------------------------------------------------------
// sram_bank.v : clock-gated 256x128 SRAM macro wrapper
// ----------------------------------------------------------------------------

module sram_bank (
    input          clk,
    input          test_enable,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    wire sram_clk;

    clock_gate u_sram_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (test_enable),
        .gated_clk   (sram_clk)
    );

    fakeram_256x128 u_sram (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (sram_clk),
        .ce_in   (ce)
    );

endmodule
