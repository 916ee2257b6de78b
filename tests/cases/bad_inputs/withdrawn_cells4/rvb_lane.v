module rvb_lane (clk, a, b, c, y);
  input clk;
  input [2:0] a;
  input [2:0] b;
  input [2:0] c;
  output y;
  wire select_n;

  AOI333xp33_ASAP7_75t_R u_select (.A1(a[0]), .A2(a[1]), .A3(a[2]), .B1(b[0]), .B2(b[1]), .B3(b[2]),
    .C1(c[0]), .C2(c[1]), .C3(c[2]), .Y(select_n));
  DFFHQNx1_ASAP7_75t_L u_hold (.CLK(clk), .D(select_n), .QN(y));
endmodule
