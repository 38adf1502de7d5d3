// ----------------------------------------------------------------------------
// llr_weight.v : sixteen-lane LLR weighting with saturation
// ----------------------------------------------------------------------------

module llr_weight (
    input          clk,
    input          test_enable,
    input          advance,
    input  [127:0] beat_data,
    input  [4:0]   weight,
    output [127:0] weighted
);

    // ========================================================================
    // Lane products
    // ========================================================================

    wire        [143:0] shifted_next;
    wire signed [5:0]   scale = {1'b0, weight};

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_product
            wire signed [7:0]  llr     = beat_data[8*lane +: 8];
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [13:0] product = llr * scale + 14'sd8;
            /* verilator lint_on UNUSEDSIGNAL */

            // Floor shift by four. The product lies in -3960 to 3945, so nine
            // bits hold the shifted value.
            assign shifted_next[9*lane +: 9] = product[12:4];
        end
    endgenerate

    // ========================================================================
    // Stage A data register
    // ========================================================================

    // The register holds each lane's rounded product before saturation, and
    // the saturation follows it. The multiply then has the cycle alone at
    // 1,228.8 MHz, and the crossbar stage behind it has the time to spare.
    wire weight_clk;

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (weight_clk)
    );

    reg [143:0] shifted_register;

    always @(posedge weight_clk) begin
        shifted_register <= shifted_next;
    end

    // ========================================================================
    // Saturation
    // ========================================================================

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            wire signed [8:0] shifted = shifted_register[9*lane +: 9];

            wire over  = (shifted > 9'sd127);
            wire under = (shifted < -9'sd127);

            assign weighted[8*lane +: 8] = over  ? 8'h7f :
                                           under ? 8'h81 :
                                                   shifted[7:0];
        end
    endgenerate

endmodule
