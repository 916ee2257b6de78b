module rvb_lane (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q_n;
  wire clk_leaf;
  BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk_leaf), .D(d_in), .QN(q_n));
  BUFx2_ASAP7_75t_L u_out (.A(q_n), .Y(q_out));
endmodule
