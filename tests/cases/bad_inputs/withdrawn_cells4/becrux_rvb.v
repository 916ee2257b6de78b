module becrux_rvb (clk_core, a, b, c, y);
  input clk_core;
  input [2:0] a;
  input [2:0] b;
  input [2:0] c;
  output [3:0] y;

  rvb_lane \g_lane[0].u_lane  (.clk(clk_core), .a(a), .b(b), .c(c), .y(y[0]));
  rvb_lane \g_lane[1].u_lane  (.clk(clk_core), .a(a), .b(b), .c(c), .y(y[1]));
  rvb_lane \g_lane[2].u_lane  (.clk(clk_core), .a(a), .b(b), .c(c), .y(y[2]));
  rvb_lane \g_lane[3].u_lane  (.clk(clk_core), .a(a), .b(b), .c(c), .y(y[3]));
endmodule
