`timescale 1ns/1ps

module tb_lane_frame (
  input  logic        clk,
  input  logic        rst,
  input  logic        align,
  input  logic        any_running,
  output logic [14:0] frame_cycle,
  output logic        frame_start,
  output logic [23:0] frame_number,
  output logic [14:0] next_cycle,
  output logic [23:0] next_number
);

  localparam logic [14:0] LAST_CYCLE = 15'd23999;

  logic restart;

  // an alignment pulse restarts the frame only while the lane is stopped
  assign restart = frame_cycle == LAST_CYCLE || (align && !any_running);
  assign next_cycle = rst ? 15'd0 : restart ? 15'd0 : frame_cycle + 15'd1;
  assign next_number = rst ? 24'd0 : restart ? frame_number + 24'd1 : frame_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cycle <= '0;
      frame_start <= 1'b1;
      frame_number <= '0;
    end else begin
      frame_cycle <= next_cycle;
      frame_start <= restart;
      frame_number <= next_number;
    end
  end

endmodule
