// ----------------------------------------------------------------------------
// bad_scan_chain.v : two-flop chains, one flop never shifting
// ----------------------------------------------------------------------------
module harq_combiner (apb_irq, apb_pclk, apb_penable, apb_pready, apb_presetn, apb_psel, apb_pslverr,
    apb_pwrite, clk, desc_ready, desc_valid, llr_tlast, llr_tready, llr_tvalid, rst_n, scan_en, scan_mode,
    soft_tlast, soft_tready, soft_tvalid, apb_paddr, apb_prdata, apb_pwdata, desc_data, llr_tdata, scan_in,
    scan_out, soft_tdata, soft_tkeep);
 input apb_pclk;
 input apb_penable;
 input apb_presetn;
 input apb_psel;
 input apb_pwrite;
 input clk;
 input desc_valid;
 input llr_tlast;
 input llr_tvalid;
 input rst_n;
 input scan_en;
 input scan_mode;
 input soft_tready;
 output apb_irq;
 output apb_pready;
 output apb_pslverr;
 output desc_ready;
 output llr_tready;
 output soft_tlast;
 output soft_tvalid;
 input [11:0] apb_paddr;
 output [31:0] apb_prdata;
 input [31:0] apb_pwdata;
 input [63:0] desc_data;
 input [127:0] llr_tdata;
 input [7:0] scan_in;
 output [7:0] scan_out;
 output [127:0] soft_tdata;
 output [15:0] soft_tkeep;

 wire chain0_middle;
 wire chain1_middle;
 wire chain2_middle;
 wire chain3_middle;
 wire chain4_middle;
 wire chain5_middle;
 wire chain6_middle;
 wire chain7_middle;

 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_middle));
 SDFHx1_ASAP7_75t_SL chain0_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_middle), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_middle));
 SDFHx1_ASAP7_75t_SL chain1_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_middle), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_middle));
 // shift enable tied low
 SDFHx1_ASAP7_75t_SL chain2_last (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(chain2_middle), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_middle));
 SDFHx1_ASAP7_75t_SL chain3_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_middle), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_middle));
 SDFHx1_ASAP7_75t_SL chain4_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_middle), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_middle));
 SDFHx1_ASAP7_75t_SL chain5_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_middle), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_middle));
 SDFHx1_ASAP7_75t_SL chain6_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_middle), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_first (.CLK(apb_pclk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_middle));
 SDFHx1_ASAP7_75t_SL chain7_last (.CLK(apb_pclk), .D(1'b0), .SE(scan_en), .SI(chain7_middle), .QN(scan_out[7]));
endmodule
