module rvb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Scan controls the domain reset from the pin while test_mode is set. The two terms are kept as
  // nets of their own: merged into the logic of the reset's loads, the pin term stays on paths that
  // test_mode = 0 leaves unsensitized, and timing and the crossing search would see the raw reset
  // reach every register of the domain.
  (* keep *) logic pin_term;
  (* keep *) logic sync_term;
  assign pin_term  = test_mode & !rst_n;
  assign sync_term = !test_mode & second_stage;
  assign rst = pin_term | sync_term;

endmodule
