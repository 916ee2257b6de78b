`timescale 1ns/1ps

module tb_lane_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        out_valid,
  input  logic [36:0] out_word,
  output logic        out_pop
);
  import bench_pkg::*;

  logic head_valid = 0;
  logic pop_previous = 0;
  // low while the stream unit's queue is full, so no word is fetched
  bit   enable = 1;
  logic [36:0] words [$];

  initial
    out_pop = 0;

  // the stream unit sees the head two cycles late, so it fetches at most every third cycle
  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 0;
      out_pop <= 0;
      pop_previous <= 0;
    end else begin
      head_valid <= out_valid;
      out_pop <= head_valid && !out_pop && !pop_previous && enable;
      pop_previous <= out_pop;
    end
  end

  // the word is taken at the edge that ends the cycle of out_pop, where a reset that the lane
  // sees at that edge cancels it
  always @(posedge clk)
    if (!rst && out_pop) begin
      check(out_valid === 1'b1, "output word fetched while out_valid is low");
      words.push_back(out_word);
    end

endmodule
