// ----------------------------------------------------------------------------
// bad_clock_tree.v : one flop behind twenty clock buffers
// ----------------------------------------------------------------------------
module bad_clock_tree (clk, d, q_near, q_far);
 input clk;
 input d;
 output q_near;
 output q_far;

 wire clock_stage1;
 wire clock_stage2;
 wire clock_stage3;
 wire clock_stage4;
 wire clock_stage5;
 wire clock_stage6;
 wire clock_stage7;
 wire clock_stage8;
 wire clock_stage9;
 wire clock_stage10;
 wire clock_stage11;
 wire clock_stage12;
 wire clock_stage13;
 wire clock_stage14;
 wire clock_stage15;
 wire clock_stage16;
 wire clock_stage17;
 wire clock_stage18;
 wire clock_stage19;
 wire far_clk;

 BUFx2_ASAP7_75t_R clock_buffer1 (.A(clk), .Y(clock_stage1));
 BUFx2_ASAP7_75t_R clock_buffer2 (.A(clock_stage1), .Y(clock_stage2));
 BUFx2_ASAP7_75t_R clock_buffer3 (.A(clock_stage2), .Y(clock_stage3));
 BUFx2_ASAP7_75t_R clock_buffer4 (.A(clock_stage3), .Y(clock_stage4));
 BUFx2_ASAP7_75t_R clock_buffer5 (.A(clock_stage4), .Y(clock_stage5));
 BUFx2_ASAP7_75t_R clock_buffer6 (.A(clock_stage5), .Y(clock_stage6));
 BUFx2_ASAP7_75t_R clock_buffer7 (.A(clock_stage6), .Y(clock_stage7));
 BUFx2_ASAP7_75t_R clock_buffer8 (.A(clock_stage7), .Y(clock_stage8));
 BUFx2_ASAP7_75t_R clock_buffer9 (.A(clock_stage8), .Y(clock_stage9));
 BUFx2_ASAP7_75t_R clock_buffer10 (.A(clock_stage9), .Y(clock_stage10));
 BUFx2_ASAP7_75t_R clock_buffer11 (.A(clock_stage10), .Y(clock_stage11));
 BUFx2_ASAP7_75t_R clock_buffer12 (.A(clock_stage11), .Y(clock_stage12));
 BUFx2_ASAP7_75t_R clock_buffer13 (.A(clock_stage12), .Y(clock_stage13));
 BUFx2_ASAP7_75t_R clock_buffer14 (.A(clock_stage13), .Y(clock_stage14));
 BUFx2_ASAP7_75t_R clock_buffer15 (.A(clock_stage14), .Y(clock_stage15));
 BUFx2_ASAP7_75t_R clock_buffer16 (.A(clock_stage15), .Y(clock_stage16));
 BUFx2_ASAP7_75t_R clock_buffer17 (.A(clock_stage16), .Y(clock_stage17));
 BUFx2_ASAP7_75t_R clock_buffer18 (.A(clock_stage17), .Y(clock_stage18));
 BUFx2_ASAP7_75t_R clock_buffer19 (.A(clock_stage18), .Y(clock_stage19));
 BUFx2_ASAP7_75t_R clock_buffer20 (.A(clock_stage19), .Y(far_clk));
 DFFHQNx1_ASAP7_75t_R near_flop (.CLK(clk), .D(d), .QN(q_near));
 DFFHQNx1_ASAP7_75t_R far_flop (.CLK(far_clk), .D(d), .QN(q_far));
endmodule
