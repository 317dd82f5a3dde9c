// Scan pair with an axil_clk flop on a clk chain
module scan_pair (clk, axil_clk, rst_n, scan_enable, test_mode, scan_in, scan_out, data_in, data_out);
 input clk;
 input axil_clk;
 input rst_n;
 input scan_enable;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;

 wire clk_buf;
 wire axil_clk_buf;
 wire gated_clk;
 wire se_buf;
 wire q0, q1, q2, q3, q4, q5;
 wire lock;

 BUFx2_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_buf));
 BUFx2_ASAP7_75t_L clkbuf_1 (.A(axil_clk), .Y(axil_clk_buf));
 ICGx1_ASAP7_75t_R u_icg (.CLK(clk_buf), .ENA(data_in), .SE(test_mode), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L scan_enable_0 (.A(scan_enable), .Y(se_buf));

 SDFHx1_ASAP7_75t_L \u_core.a_q (.CLK(clk_buf), .D(data_in), .SE(se_buf), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L \u_core.b_q (.CLK(gated_clk), .D(q0), .SE(se_buf), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_L \u_regs.c_q (.CLK(axil_clk_buf), .D(q1), .SE(se_buf), .SI(q1), .QN(q2));
 SDFHx1_ASAP7_75t_R \u_core.d_q (.CLK(clk), .D(q2), .SE(se_buf), .SI(q2), .QN(q3));
 BUFx2_ASAP7_75t_L output1 (.A(q3), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L \u_core.e_q (.CLK(gated_clk), .D(q3), .SE(se_buf), .SI(scan_in[1]), .QN(q4));
 DLLx1_ASAP7_75t_L lockup_0 (.CLK(clk), .D(q4), .Q(lock));
 SDFHx1_ASAP7_75t_L \u_core.f_q (.CLK(clk_buf), .D(q4), .SE(se_buf), .SI(lock), .QN(q5));
 BUFx2_ASAP7_75t_L output2 (.A(q5), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L output3 (.A(q5), .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
