module rvb_lane (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  output logic out_valid
);

  logic held;

  // the fault: this flop has no reset, so out_valid stays unknown
  always_ff @(posedge clk) begin
    held <= held || in_valid;
  end

  assign out_valid = held && !rst;

endmodule
