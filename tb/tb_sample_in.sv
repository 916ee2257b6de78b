module tb_sample_in (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        sin_valid,
  output logic [63:0] sin_data,
  input  logic        sin_ready,
  output logic        sin_frame
);
  import bench_pkg::*;

  typedef struct {
    longint      cycle;
    logic [63:0] data;
  } word_t;

  word_t words [$];
  longint frame_pulses [$];
  int accepted = 0;
  int late = 0;
  longint last_accept_cycle = -1;
  bit checking = 0;

  // the core leaves reset on the second clk_core edge after rst_core_n rises, so sin_ready
  // is low before that edge and high after it; a release on an edge is not judged
  int out_of_reset = 0;
  realtime released_at = -1.0;
  bit release_on_edge = 0;

  initial begin
    sin_valid = 0;
    sin_data = 0;
    sin_frame = 0;
  end

  // kept in order of cycle; a word already on the port stays first
  function automatic void schedule(longint cycle, logic [63:0] data);
    word_t w;
    int place;
    w.cycle = cycle;
    w.data = data;
    place = words.size();
    while (place > (sin_valid ? 1 : 0) && words[place - 1].cycle > cycle)
      place--;
    words.insert(place, w);
  endfunction

  function automatic void pulse_frame(longint cycle);
    frame_pulses.push_back(cycle);
  endfunction

  function automatic bit idle();
    return words.size() == 0 && !sin_valid;
  endfunction

  // core_cycle holds the number of the cycle that ends at this edge
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1)
      out_of_reset <= 0;
    else if (out_of_reset < 1000)
      out_of_reset <= out_of_reset + 1;
    if (rst_core_n === 1'b1 && out_of_reset == 0)
      release_on_edge = released_at == $realtime;

    if (checking) begin
      check(!$isunknown(sin_ready), "sin_ready is unknown");
      if (rst_core_n !== 1'b1)
        check(sin_ready === 1'b0, "sin_ready high during the core reset");
      else if (out_of_reset < 2 && !release_on_edge)
        check(sin_ready === 1'b0, "sin_ready high before the second clk_core edge after the core reset");
      else if (out_of_reset >= 2 && (out_of_reset >= 3 || !release_on_edge))
        check(sin_ready === 1'b1, "sin_ready low while the core is out of reset");
    end

    if (sin_valid && sin_ready === 1'b1) begin
      accepted++;
      // words that share a cycle go out back to back
      if (core_cycle > words[0].cycle && core_cycle > last_accept_cycle + 1)
        late++;
      last_accept_cycle = core_cycle;
      void'(words.pop_front());
    end

    if (words.size() > 0 && words[0].cycle <= core_cycle + 1) begin
      sin_valid <= 1;
      sin_data <= words[0].data;
    end else begin
      sin_valid <= 0;
      sin_data <= {random32(), random32()};
    end

    if (frame_pulses.size() > 0 && frame_pulses[0] == core_cycle + 1) begin
      sin_frame <= 1;
      void'(frame_pulses.pop_front());
    end else
      sin_frame <= 0;
  end

  always @(posedge rst_core_n)
    released_at = $realtime;

  always @(negedge rst_core_n) begin
    #0.001;
    if (checking)
      check(sin_ready === 1'b0, "sin_ready did not fall at once with rst_core_n");
  end

endmodule
