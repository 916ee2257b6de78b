module rvb_seq_field #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic field_clk;

  rvb_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || write),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (rst) begin
      value <= '0;
    end else begin
      value <= data;
    end
  end

endmodule
