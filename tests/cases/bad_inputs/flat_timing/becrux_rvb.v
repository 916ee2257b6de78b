module becrux_rvb (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire launch_n;
  wire lane_q_0;
  wire lane_q_1;
  wire capture_n;
  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk_core), .D(d), .QN(launch_n));
  rvb_lane \g_lane[0].u_lane  (.clk(clk_core), .d_in(launch_n), .q_out(lane_q_0));
  rvb_lane \g_lane[1].u_lane  (.clk(clk_core), .d_in(launch_n), .q_out(lane_q_1));
  DFFHQNx1_ASAP7_75t_L u_capture_0 (.CLK(clk_core), .D(lane_q_0), .QN(capture_n));
  DFFHQNx1_ASAP7_75t_L u_capture_1 (.CLK(clk_core), .D(lane_q_1), .QN(q));
endmodule
