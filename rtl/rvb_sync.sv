module rvb_sync #(
  parameter int WIDTH       = 1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= {WIDTH{RESET_VALUE}};
      q <= {WIDTH{RESET_VALUE}};
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
