// Scan chain of 1,001 flops
module scan_ten (clk, scan_enable, scan_in, scan_out);
 input clk;
 input scan_enable;
 input scan_in;
 output scan_out;

 wire [9:0] q;

 SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(scan_in), .QN(q[0]));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(q[0]), .QN(q[1]));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(q[1]), .QN(q[2]));
 SDFHx1_ASAP7_75t_L flop_3 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(q[2]), .QN(q[3]));
 SDFHx1_ASAP7_75t_L flop_4 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(q[3]), .QN(q[4]));
 SDFHx1_ASAP7_75t_L flop_5 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(q[4]), .QN(q[5]));
 SDFHx1_ASAP7_75t_L flop_6 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(q[5]), .QN(q[6]));
 SDFHx1_ASAP7_75t_L flop_7 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(q[6]), .QN(q[7]));
 SDFHx1_ASAP7_75t_L flop_8 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(q[7]), .QN(q[8]));
 SDFHx1_ASAP7_75t_L flop_9 (.CLK(clk), .D(1'b0), .SE(scan_enable), .SI(q[8]), .QN(q[9]));
 assign scan_out = q[9];
endmodule

module scan_hundred (clk, scan_enable, scan_in, scan_out);
 input clk;
 input scan_enable;
 input scan_in;
 output scan_out;

 wire [9:0] link;

 scan_ten u_ten_0 (.clk(clk), .scan_enable(scan_enable), .scan_in(scan_in), .scan_out(link[0]));
 scan_ten u_ten_1 (.clk(clk), .scan_enable(scan_enable), .scan_in(link[0]), .scan_out(link[1]));
 scan_ten u_ten_2 (.clk(clk), .scan_enable(scan_enable), .scan_in(link[1]), .scan_out(link[2]));
 scan_ten u_ten_3 (.clk(clk), .scan_enable(scan_enable), .scan_in(link[2]), .scan_out(link[3]));
 scan_ten u_ten_4 (.clk(clk), .scan_enable(scan_enable), .scan_in(link[3]), .scan_out(link[4]));
 scan_ten u_ten_5 (.clk(clk), .scan_enable(scan_enable), .scan_in(link[4]), .scan_out(link[5]));
 scan_ten u_ten_6 (.clk(clk), .scan_enable(scan_enable), .scan_in(link[5]), .scan_out(link[6]));
 scan_ten u_ten_7 (.clk(clk), .scan_enable(scan_enable), .scan_in(link[6]), .scan_out(link[7]));
 scan_ten u_ten_8 (.clk(clk), .scan_enable(scan_enable), .scan_in(link[7]), .scan_out(link[8]));
 scan_ten u_ten_9 (.clk(clk), .scan_enable(scan_enable), .scan_in(link[8]), .scan_out(link[9]));
 assign scan_out = link[9];
endmodule

module scan_long (clk, rst_n, scan_enable, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_enable;
 input test_mode;
 input scan_in;
 output scan_out;

 wire clk_buf;
 wire se_buf;
 wire [9:0] link;

 BUFx2_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_buf));
 BUFx2_ASAP7_75t_L scan_enable_0 (.A(scan_enable), .Y(se_buf));

 scan_hundred u_hundred_0 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(scan_in), .scan_out(link[0]));
 scan_hundred u_hundred_1 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(link[0]), .scan_out(link[1]));
 scan_hundred u_hundred_2 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(link[1]), .scan_out(link[2]));
 scan_hundred u_hundred_3 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(link[2]), .scan_out(link[3]));
 scan_hundred u_hundred_4 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(link[3]), .scan_out(link[4]));
 scan_hundred u_hundred_5 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(link[4]), .scan_out(link[5]));
 scan_hundred u_hundred_6 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(link[5]), .scan_out(link[6]));
 scan_hundred u_hundred_7 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(link[6]), .scan_out(link[7]));
 scan_hundred u_hundred_8 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(link[7]), .scan_out(link[8]));
 scan_hundred u_hundred_9 (.clk(clk_buf), .scan_enable(se_buf), .scan_in(link[8]), .scan_out(link[9]));
 SDFHx1_ASAP7_75t_L \u_last.q_reg (.CLK(clk_buf), .D(1'b0), .SE(se_buf), .SI(link[9]), .QN(scan_out));
endmodule
