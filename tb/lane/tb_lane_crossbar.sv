`timescale 1ns/1ps

module tb_lane_crossbar #(
  parameter int LANES = 4,
  parameter int POSITION = 0,
  parameter int FRAME_LAG = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [14:0] frame_cycle,
  input  logic        ext_rd_valid,
  input  logic [2:0]  ext_rd_stream,
  input  logic        ext_rd_older,
  output logic [31:0] ext_rd_data,
  output logic        ext_rd_miss,
  input  logic        ext_wr_valid,
  input  logic [2:0]  ext_wr_stream,
  input  logic [31:0] ext_wr_data
);
  import bench_pkg::*;

  localparam int P = LANES + 1;
  localparam int SAMPLES = 64;

  // stream settings, in the frame numbers of the bench
  bit          enabled [8];
  int          start [8];
  int          delay [8];
  int          read_bank [8];
  logic [31:0] samples [8][SAMPLES];
  bit          written [8][SAMPLES];

  int reads = 0;
  int misses = 0;
  int hits = 0;
  int writes = 0;

  // phase of the slot in the lookup stage, reloaded when slot 0 gets there
  logic       reload;
  int         phase;
  logic       odd;
  int         frame_tap;
  int         frame_node;
  logic       tap_tick;
  logic       node_tick;

  logic        request_valid;
  logic [2:0]  request_stream;
  logic        request_older;
  logic        read_valid;
  logic        read_miss;
  logic [31:0] read_sample;

  logic        gather_valid;
  logic [2:0]  gather_stream;
  logic [31:0] gather_data;

  function automatic void configure(int stream, bit enable, int start_frame, int tap_delay,
                                    int bank);
    enabled[stream] = enable;
    start[stream] = start_frame;
    delay[stream] = tap_delay;
    read_bank[stream] = bank;
    for (int i = 0; i < SAMPLES; i++) begin
      samples[stream][i] = 0;
      written[stream][i] = 0;
    end
  endfunction

  function automatic void clear();
    for (int s = 0; s < 8; s++)
      configure(s, 0, 0, 0, 0);
    reads = 0;
    misses = 0;
    hits = 0;
    writes = 0;
  endfunction

  initial
    clear();

  function automatic bit served(int stream, int slot_phase);
    return (read_bank[stream] + slot_phase) % P == POSITION;
  endfunction

  // the sample that a tap of this frame reaches; sample 0 and those before it read zero
  function automatic logic [31:0] sample_of(int stream, int frame, bit older);
    int index;
    if (!enabled[stream])
      return 0;
    index = frame - start[stream] - delay[stream] - int'(older);
    if (index < 1 || index >= SAMPLES)
      return 0;
    return samples[stream][index];
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      reload <= 0;
      phase <= 0;
      odd <= 0;
      tap_tick <= 0;
      node_tick <= 0;
      frame_tap <= 0;
      frame_node <= 0;
    end else begin
      reload <= frame_cycle == 15'(3 + FRAME_LAG);
      tap_tick <= frame_cycle == 15'(3 + FRAME_LAG);
      node_tick <= frame_cycle == 15'(14 + FRAME_LAG);
      if (reload) begin
        phase <= 0;
        odd <= 0;
      end else begin
        odd <= !odd;
        if (odd)
          phase <= (phase + 1) % P;
      end
      if (tap_tick)
        frame_tap <= frame_tap + 1;
      if (node_tick)
        frame_node <= frame_tap;
    end
  end

  // request register at the cache end, lookup, then the response register
  always @(posedge clk) begin
    int current;
    if (rst) begin
      request_valid <= 0;
      request_stream <= '0;
      request_older <= 0;
      read_valid <= 0;
      read_miss <= 0;
      read_sample <= '0;
      ext_rd_data <= '0;
      ext_rd_miss <= 0;
    end else begin
      request_valid <= ext_rd_valid;
      request_stream <= ext_rd_stream;
      request_older <= ext_rd_older;
      current = phase;
      read_valid <= request_valid && served(int'(request_stream), current);
      read_miss <= request_valid && !served(int'(request_stream), current);
      read_sample <= sample_of(int'(request_stream), frame_tap - 1, request_older);
      if (request_valid) begin
        reads++;
        if (served(int'(request_stream), current))
          hits++;
        else
          misses++;
      end
      ext_rd_data <= read_valid ? read_sample : 32'h0;
      ext_rd_miss <= read_miss;
    end
  end

  // gather stage: the node sample of this frame
  always @(posedge clk) begin
    int index;
    if (rst) begin
      gather_valid <= 0;
      gather_stream <= '0;
      gather_data <= '0;
    end else begin
      gather_valid <= ext_wr_valid;
      gather_stream <= ext_wr_stream;
      gather_data <= ext_wr_data;
      if (gather_valid) begin
        writes++;
        index = frame_node - 1 - start[gather_stream];
        if (enabled[gather_stream] && index >= 0 && index < SAMPLES) begin
          samples[gather_stream][index] = gather_data;
          written[gather_stream][index] = 1;
        end
      end
    end
  end

endmodule
