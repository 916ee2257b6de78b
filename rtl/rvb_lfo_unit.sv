module rvb_lfo_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        running,
  input  logic [14:0] frame_cycle,
  output logic [4:0]  lfo_index,
  input  logic [15:0] lfo_phase,
  input  logic [15:0] lfo_rate,
  input  logic        lfo_pending,
  output logic        lfo_write,
  output logic [15:0] lfo_next
);

  // frame cycles 23,936 to 23,967, so LFO j steps in frame cycle 23,937 + j
  localparam logic [9:0] STEP_BLOCK = 10'd748;

  logic step;
  logic window;

  assign window = running && frame_cycle[14:5] == STEP_BLOCK;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 1'b0;
      lfo_index <= '0;
    end else begin
      step <= window;
      if (window) begin
        lfo_index <= frame_cycle[4:0];
      end
    end
  end

  // a waiting register write wins over the advance
  assign lfo_write = step && !lfo_pending;
  assign lfo_next = lfo_phase + lfo_rate;

endmodule
