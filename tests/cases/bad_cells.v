// ----------------------------------------------------------------------------
// bad_cells.v : half SLVT cells and one ungated flop
// ----------------------------------------------------------------------------
module bad_cells (clk, enable, d, q);
 input clk;
 input enable;
 input d;
 output q;

 wire gated_clk;
 wire stage;
 wire stage_n;
 wire q_n;

 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_SL gated_flop (.CLK(gated_clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(stage_n));
 INVx1_ASAP7_75t_SL stage_inverter (.A(stage_n), .Y(stage));
 SDFHx1_ASAP7_75t_R bare_flop (.CLK(clk), .D(stage), .SE(1'b0), .SI(1'b0), .QN(q_n));
 INVx1_ASAP7_75t_R output_inverter (.A(q_n), .Y(q));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
