// final.v : top with two partitions and a data path longer than the period
module obmc (clk, rst_n, din, dout0, dout1);
 input clk;
 input rst_n;
 input din;
 output dout0;
 output dout1;

 wire launch_q;
 wire data1;
 wire data2;
 wire data3;
 wire data4;
 wire capture_q;

 sg13g2_dfrbpq_1 launch_flop (.CLK(clk), .D(din), .RESET_B(rst_n), .Q(launch_q));
 sg13g2_dlygate4sd3_1 data_delay1 (.A(launch_q), .X(data1));
 sg13g2_dlygate4sd3_1 data_delay2 (.A(data1), .X(data2));
 sg13g2_dlygate4sd3_1 data_delay3 (.A(data2), .X(data3));
 sg13g2_dlygate4sd3_1 data_delay4 (.A(data3), .X(data4));
 sg13g2_dfrbpq_1 capture_flop (.CLK(clk), .D(data4), .RESET_B(rst_n), .Q(capture_q));
 obmc_part u_part0 (.clk(clk), .rst_n(rst_n), .d(capture_q), .q(dout0));
 obmc_part u_part1 (.clk(clk), .rst_n(rst_n), .d(capture_q), .q(dout1));
 RM_IHPSG13_1P_256x64_c2_bm_bist store (.A_CLK(clk));
endmodule
