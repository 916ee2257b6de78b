module rvb_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  // two scan flops a chain
  for (genvar chain = 0; chain < 13; chain++) begin : g_chain
    wire first_qn;

    SDFHx1_ASAP7_75t_R u_first (
      .CLK (clk),
      .D   (1'b0),
      .SE  (scan_en),
      .SI  (scan_in[chain]),
      .QN  (first_qn)
    );

    SDFHx1_ASAP7_75t_R u_second (
      .CLK (clk),
      .D   (1'b0),
      .SE  (scan_en),
      .SI  (first_qn),
      .QN  (scan_out[chain])
    );
  end

endmodule
