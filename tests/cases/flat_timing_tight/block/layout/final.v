// Block with one register between its ports
module tiny_block (clk, din, dout);
 input clk;
 input din;
 output dout;

 wire clk_leaf;
 wire din_buf;
 wire q;

 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_leaf));
 BUFx2_ASAP7_75t_R input1 (.A(din), .Y(din_buf));
 DFFHQNx1_ASAP7_75t_L stage_q (.CLK(clk_leaf), .D(din_buf), .QN(q));
 BUFx2_ASAP7_75t_R output1 (.A(q), .Y(dout));
endmodule
