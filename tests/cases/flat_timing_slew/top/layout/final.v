// Top with two copies of the block in a register pipeline (copy of the flat_timing_tight top)
module tiny_top (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire clk_leaf;
 wire data_buf;
 wire first_q;
 wire link;
 wire last_d;
 wire last_q;

 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_leaf));
 BUFx2_ASAP7_75t_R input1 (.A(data_in), .Y(data_buf));
 DFFHQNx1_ASAP7_75t_L first_q_reg (.CLK(clk_leaf), .D(data_buf), .QN(first_q));
 tiny_block u_block_0 (.clk(clk_leaf), .din(first_q), .dout(link));
 tiny_block u_block_1 (.clk(clk_leaf), .din(link), .dout(last_d));
 DFFHQNx1_ASAP7_75t_L last_q_reg (.CLK(clk_leaf), .D(last_d), .QN(last_q));
 BUFx2_ASAP7_75t_R output1 (.A(last_q), .Y(data_out));
endmodule
