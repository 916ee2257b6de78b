module tb_sample_out (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        sout_valid,
  input  logic [63:0] sout_data,
  output logic        sout_ready
);
  import bench_pkg::*;

  logic [63:0] received [$];
  longint received_cycle [$];
  int total = 0;
  bit checking = 0;

  // sout_ready percentage, and a window in which it is held low
  int ready_percent = 100;
  longint hold_from = -1;
  longint hold_to = -1;

  logic previous_valid = 0;
  logic previous_ready = 0;
  logic [63:0] previous_data = 0;

  initial sout_ready = 1;

  function automatic void clear();
    received.delete();
    received_cycle.delete();
    total = 0;
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      check(!$isunknown(sout_valid), "sout_valid is unknown");
      if (rst_core_n !== 1'b1)
        check(sout_valid === 1'b0, "sout_valid high during the core reset");
      else if (previous_valid === 1'b1 && previous_ready !== 1'b1) begin
        check(sout_valid === 1'b1, "sout_valid fell before sout_ready");
        check(sout_data === previous_data, "sout_data changed before sout_ready");
      end
      if (sout_valid === 1'b1)
        check(!$isunknown(sout_data), "sout_data is unknown while sout_valid is high");
    end

    if (sout_valid === 1'b1 && sout_ready === 1'b1 && rst_core_n === 1'b1) begin
      received.push_back(sout_data);
      received_cycle.push_back(core_cycle);
      total++;
    end
    previous_valid <= sout_valid;
    previous_ready <= sout_ready;
    previous_data <= sout_data;

    if (core_cycle + 1 >= hold_from && core_cycle + 1 < hold_to)
      sout_ready <= 0;
    else if (ready_percent >= 100)
      sout_ready <= 1;
    else
      sout_ready <= random_below(100) < ready_percent;
  end

  always @(negedge rst_core_n) begin
    #0.001;
    if (checking)
      check(sout_valid === 1'b0, "sout_valid did not fall at once with rst_core_n");
  end

endmodule
