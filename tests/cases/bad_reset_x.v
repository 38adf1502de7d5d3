// ----------------------------------------------------------------------------
// bad_reset_x.v : harq_combiner ports with one unreset ready flop
// ----------------------------------------------------------------------------
module harq_combiner (
    input          clk,
    input          rst_n,
    input  [127:0] llr_tdata,
    input          llr_tvalid,
    output reg     llr_tready,
    input          llr_tlast,
    input  [63:0]  desc_data,
    input          desc_valid,
    output reg     desc_ready,
    output [127:0] soft_tdata,
    output [15:0]  soft_tkeep,
    output         soft_tlast,
    output         soft_tvalid,
    input          soft_tready,
    input          apb_pclk,
    input          apb_presetn,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    output         apb_irq,
    input          scan_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // Reset flops
    always @(posedge clk) begin
        if (!rst_n) begin
            desc_ready <= 1'b0;
        end else begin
            desc_ready <= 1'b1;
        end
    end

    // No reset: unknown until the first accepted beat
    always @(posedge clk) begin
        if (llr_tvalid) begin
            llr_tready <= 1'b1;
        end
    end

    assign soft_tdata  = 128'd0;
    assign soft_tkeep  = 16'd0;
    assign soft_tlast  = 1'b0;
    assign soft_tvalid = 1'b0;
    assign apb_prdata  = 32'd0;
    assign apb_pready  = 1'b1;
    assign apb_pslverr = 1'b0;
    assign apb_irq     = 1'b0;
    assign scan_out    = 8'd0;

endmodule
