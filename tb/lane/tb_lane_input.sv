`timescale 1ns/1ps

module tb_lane_input (
  input  logic        clk,
  input  logic        rst,
  input  logic [14:0] next_cycle,
  input  logic [23:0] next_number,
  output logic        in_valid,
  output logic [3:0]  in_context,
  output logic        in_channel,
  output logic [31:0] in_sample
);
  import bench_pkg::*;

  typedef struct {
    longint      key;
    int          frame;
    int          cycle;
    int          k;
    int          channel;
    logic [31:0] sample;
  } word_t;

  word_t planned [$];
  int    sent = 0;

  initial begin
    in_valid = 0;
    in_context = '0;
    in_channel = 0;
    in_sample = '0;
  end

  function automatic void plan(int frame, int cycle, int k, int channel, logic [31:0] sample);
    word_t word;
    word.key = longint'(frame) * 32768 + longint'(cycle);
    word.frame = frame;
    word.cycle = cycle;
    word.k = k;
    word.channel = channel;
    word.sample = sample;
    planned.push_back(word);
    planned.sort() with (item.key);
  endfunction

  function automatic void clear();
    planned.delete();
  endfunction

  // the stream unit's lane register: one cycle of in_valid, the fields held after it
  always @(posedge clk) begin
    longint now;
    now = longint'(next_number) * 32768 + longint'(next_cycle);
    if (rst) begin
      in_valid <= 0;
      in_context <= '0;
      in_channel <= 0;
      in_sample <= '0;
    end else begin
      in_valid <= 0;
      while (planned.size() > 0 && planned[0].key < now) begin
        fail($sformatf("input word for frame %0d cycle %0d was never sent", planned[0].frame,
                       planned[0].cycle));
        void'(planned.pop_front());
      end
      if (planned.size() > 0 && planned[0].key == now) begin
        in_valid <= 1;
        in_context <= planned[0].k[3:0];
        in_channel <= planned[0].channel[0];
        in_sample <= planned[0].sample;
        void'(planned.pop_front());
        sent++;
      end
    end
  end

endmodule
