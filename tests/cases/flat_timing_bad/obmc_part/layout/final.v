// final.v : partition whose clock reaches one flop through a delay chain
// A short path from the early flop into the late one misses hold.
module obmc_part (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire early_q;
 wire clk_late1;
 wire clk_late2;
 wire clk_late3;
 wire clk_late4;
 wire clk_late5;
 wire clk_late6;
 wire clk_late7;
 wire clk_late8;
 wire clk_late9;
 wire clk_late10;

 sg13g2_dfrbpq_1 early_flop (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(early_q));
 sg13g2_dlygate4sd3_1 clk_delay1 (.A(clk), .X(clk_late1));
 sg13g2_dlygate4sd3_1 clk_delay2 (.A(clk_late1), .X(clk_late2));
 sg13g2_dlygate4sd3_1 clk_delay3 (.A(clk_late2), .X(clk_late3));
 sg13g2_dlygate4sd3_1 clk_delay4 (.A(clk_late3), .X(clk_late4));
 sg13g2_dlygate4sd3_1 clk_delay5 (.A(clk_late4), .X(clk_late5));
 sg13g2_dlygate4sd3_1 clk_delay6 (.A(clk_late5), .X(clk_late6));
 sg13g2_dlygate4sd3_1 clk_delay7 (.A(clk_late6), .X(clk_late7));
 sg13g2_dlygate4sd3_1 clk_delay8 (.A(clk_late7), .X(clk_late8));
 sg13g2_dlygate4sd3_1 clk_delay9 (.A(clk_late8), .X(clk_late9));
 sg13g2_dlygate4sd3_1 clk_delay10 (.A(clk_late9), .X(clk_late10));
 sg13g2_dfrbpq_1 late_flop (.CLK(clk_late10), .D(early_q), .RESET_B(rst_n), .Q(q));
 RM_IHPSG13_1P_256x64_c2_bm_bist store (.A_CLK(clk));
endmodule
