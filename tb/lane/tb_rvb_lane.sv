`timescale 1ns/1ps

module tb_rvb_lane;
  import bench_pkg::*;
  import tb_lane_pkg::*;

  localparam int LANES = `BECRUX_RVB_LANES;
  localparam int CHAINS = 13;
  localparam int CLEAR_CYCLES = 2048;

  logic clk = 0;
  logic rst = 1;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [14:0] frame_cycle;
  logic        frame_start;
  logic [23:0] frame_number;
  logic [14:0] next_cycle;
  logic [23:0] next_number;
  logic        align = 0;

  logic        bus_valid;
  logic        bus_we;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  logic        in_valid;
  logic [3:0]  in_context;
  logic        in_channel;
  logic [31:0] in_sample;
  logic        out_valid;
  logic [36:0] out_word;
  logic        out_pop;

  logic        ext_rd_valid;
  logic [2:0]  ext_rd_stream;
  logic        ext_rd_older;
  logic [31:0] ext_rd_data;
  logic        ext_rd_miss;
  logic        ext_wr_valid;
  logic [2:0]  ext_wr_stream;
  logic [31:0] ext_wr_data;

  logic        run_ready;
  logic        running;
  logic        running_frame;
  logic        clear_busy;

  // the hub's registers as the lane's pins see them, half a cycle late
  logic [14:0] lane_frame_cycle = '0;
  logic        lane_frame_start = 0;
  logic        lane_in_valid = 0;
  logic [3:0]  lane_in_context = '0;
  logic        lane_in_channel = 0;
  logic [31:0] lane_in_sample = '0;
  logic        lane_out_pop = 0;
  logic [31:0] lane_ext_rd_data = '0;
  logic        lane_ext_rd_miss = 0;

  bit     tests_started = 0;
  bit     tests_done = 0;
  real    period_ns = 0.868;
  real    watchdog_us = 400.0;
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  longint release_cycle = 0;

  rvb_lane dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .frame_cycle   (lane_frame_cycle),
    .frame_start   (lane_frame_start),
    .bus_valid     (bus_valid),
    .bus_we        (bus_we),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rdata     (bus_rdata),
    .in_valid      (lane_in_valid),
    .in_context    (lane_in_context),
    .in_channel    (lane_in_channel),
    .in_sample     (lane_in_sample),
    .out_valid     (out_valid),
    .out_word      (out_word),
    .out_pop       (lane_out_pop),
    .ext_rd_valid  (ext_rd_valid),
    .ext_rd_stream (ext_rd_stream),
    .ext_rd_older  (ext_rd_older),
    .ext_rd_data   (lane_ext_rd_data),
    .ext_rd_miss   (lane_ext_rd_miss),
    .ext_wr_valid  (ext_wr_valid),
    .ext_wr_stream (ext_wr_stream),
    .ext_wr_data   (ext_wr_data),
    .run_ready     (run_ready),
    .clear_busy    (clear_busy)
  );

  tb_lane_frame frame (
    .clk          (clk),
    .rst          (rst),
    .align        (align),
    .any_running  (running),
    .frame_cycle  (frame_cycle),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .next_cycle   (next_cycle),
    .next_number  (next_number)
  );

  tb_lane_bus bus (
    .clk       (clk),
    .rst       (rst),
    .bus_valid (bus_valid),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_rdata (bus_rdata)
  );

  tb_lane_input input_stream (
    .clk         (clk),
    .rst         (rst),
    .next_cycle  (next_cycle),
    .next_number (next_number),
    .in_valid    (in_valid),
    .in_context  (in_context),
    .in_channel  (in_channel),
    .in_sample   (in_sample)
  );

  tb_lane_output output_stream (
    .clk       (clk),
    .rst       (rst),
    .out_valid (out_valid),
    .out_word  (out_word),
    .out_pop   (out_pop)
  );

  tb_lane_crossbar #(
    .LANES     (LANES),
    .POSITION  (POSITION),
    .FRAME_LAG (FRAME_LAG)
  ) crossbar (
    .clk           (clk),
    .rst           (rst),
    .frame_cycle   (frame_cycle),
    .ext_rd_valid  (ext_rd_valid),
    .ext_rd_stream (ext_rd_stream),
    .ext_rd_older  (ext_rd_older),
    .ext_rd_data   (ext_rd_data),
    .ext_rd_miss   (ext_rd_miss),
    .ext_wr_valid  (ext_wr_valid),
    .ext_wr_stream (ext_wr_stream),
    .ext_wr_data   (ext_wr_data)
  );

  tb_lane_model model ();

  tb_lane_tests tests ();

  always #(period_ns / 2.0) clk = !clk;

  // Every input of the lane changes at the falling edge, so that no simulator can order it
  // against the lane's rising edge. The stand-ins' registers load at the rising edge as the
  // hub's do, and the lane takes their value at the next one, as it takes the hub's. The bus
  // stand-in and the reset drive the falling edge themselves.
  always @(negedge clk) begin
    lane_frame_cycle <= frame_cycle;
    lane_frame_start <= frame_start;
    lane_in_valid <= in_valid;
    lane_in_context <= in_context;
    lane_in_channel <= in_channel;
    lane_in_sample <= in_sample;
    lane_out_pop <= out_pop;
    lane_ext_rd_data <= ext_rd_data;
    lane_ext_rd_miss <= ext_rd_miss;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // the hub's copy of the lane's run state, taken at each boundary
  assign running = frame_start ? run_ready : running_frame;

  always @(posedge clk)
    if (rst)
      running_frame <= 0;
    else
      running_frame <= running;

  // outputs that no transfer may leave while the lane is in reset, from its second cycle on
  logic [1:0] rst_seen = '0;

  always @(posedge clk)
    rst_seen <= {rst_seen[0], rst};

  always @(negedge clk)
    if (rst_seen == 2'b11) begin
      check(!out_valid, "out_valid is high during reset");
      check(!ext_rd_valid, "ext_rd_valid is high during reset");
      check(!ext_wr_valid, "ext_wr_valid is high during reset");
      check(!run_ready, "run_ready is high during reset");
      check(bus_rdata == 0, "bus_rdata is not zero during reset");
    end

  // model

  bit model_on = 0;
  bit run_now = 0;
  bit request_now = 0;
  bit run_from [int];
  bit request_from [int];
  int keep_outputs [int];
  int model_frames = 0;
  // register 0x607 during the frame being run: the slots of the last whole running frame
  int register_slots = 0;
  int outputs_checked = 0;
  int outputs_dropped = 0;

  function automatic void model_reset();
    model.reset_all(LANES);
    run_now = 0;
    request_now = 0;
    run_from.delete();
    request_from.delete();
    keep_outputs.delete();
    model_frames = 0;
    register_slots = 0;
  endfunction

  // the lane runs from from_frame; words are taken from the frame before it when early is set
  function automatic void plan_run(bit run, int from_frame, bit early);
    run_from[from_frame] = run;
    request_from[from_frame - int'(early)] = run;
  endfunction

  function automatic void model_frame(int frame_index);
    int queued;
    // a plan for a frame that has already begun acts from this one
    foreach (run_from[f])
      if (f <= frame_index)
        run_now = run_from[f];
    foreach (request_from[f])
      if (f <= frame_index)
        request_now = request_from[f];
    for (int f = frame_index; f > frame_index - 64; f--) begin
      run_from.delete(f);
      request_from.delete(f);
    end
    foreach (input_stream.planned[i])
      if (input_stream.planned[i].frame == frame_index)
        model.stage_input(POSITION, input_stream.planned[i].k, input_stream.planned[i].channel,
                          input_stream.planned[i].sample);
    queued = model.expected.size();
    register_slots = model.last_slots[POSITION];
    model.run_frame(POSITION, frame_index, run_now, request_now);
    // a frame whose output is not fetched keeps only what fits in the lane's FIFO
    if (keep_outputs.exists(frame_index))
      while (model.expected.size() > queued + keep_outputs[frame_index]) begin
        void'(model.expected.pop_back());
        outputs_dropped++;
      end
    model_frames++;
  endfunction

  always @(negedge clk)
    if (!rst_seen[0] && frame_start && model_on)
      model_frame(int'(frame_number));

  // fetched words against the model, in order
  always @(posedge clk)
    while (output_stream.words.size() > 0) begin
      logic [36:0] got;
      logic [63:0] want;
      got = output_stream.words.pop_front();
      if (model.expected.size() == 0) begin
        fail($sformatf("output word %010h in cycle %0d, none expected", got, cycle));
      end else begin
        want = model.expected.pop_front();
        check(got === want[36:0],
              $sformatf("output word %0d is %010h (context %0d channel %0d), expected %010h of frame %0d",
                        outputs_checked, got, got[35:32], got[36], want[36:0], want[63:40]));
        outputs_checked++;
      end
    end

  // common steps

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_frame(input int frame_index, input int at_cycle);
    while (!(int'(frame_number) == frame_index && int'(frame_cycle) >= at_cycle)
           && int'(frame_number) <= frame_index)
      @(posedge clk);
    check(int'(frame_number) == frame_index,
          $sformatf("frame %0d cycle %0d was passed before the bench reached it", frame_index,
                    at_cycle));
  endtask

  function automatic int frame_now();
    return int'(frame_number);
  endfunction

  // reset of the given length, in rising edges that see it; the stand-ins of the hub are
  // reset with it
  task automatic lane_reset(input int length, input bit read_after = 0);
    model_on = 0;
    @(negedge clk);
    rst <= 1;
    repeat (length)
      @(negedge clk);
    rst <= 0;
    release_cycle = cycle + 1;
    if (read_after)
      bus.read_at_fall(LANE_CONTROL);
    fork
      begin
        @(negedge clk);
        check(clear_busy === 1'b1, "clear_busy is low in the first cycle after reset");
      end
    join_none
    model_reset();
    crossbar.clear();
    input_stream.clear();
    output_stream.words.delete();
    output_stream.enable = 1;
  endtask

  // clear engine: busy from reset on for one pass over the banks
  task automatic wait_clear();
    int busy_cycles;
    @(negedge clk);
    while (clear_busy === 1'b1 && cycle < release_cycle + 3 * CLEAR_CYCLES)
      @(negedge clk);
    busy_cycles = int'(cycle - release_cycle);
    check(busy_cycles >= CLEAR_CYCLES - 1 && busy_cycles <= CLEAR_CYCLES + 4,
          $sformatf("clear_busy stayed high for %0d cycles after reset, expected about %0d",
                    busy_cycles, CLEAR_CYCLES));
    model_on = 1;
  endtask

  task automatic reset_and_clear();
    lane_reset(16);
    wait_clear();
  endtask

  // an early frame boundary while the lane is stopped
  task automatic align_frame();
    int old_frame;
    while (frame_cycle < 15'd40)
      @(posedge clk);
    old_frame = frame_now();
    @(negedge clk);
    align <= 1;
    @(negedge clk);
    align <= 0;
    @(posedge clk);
    check(running || frame_now() == old_frame + 1, "alignment made no frame boundary");
  endtask

  task automatic lane_write(input logic [11:0] offset, input logic [31:0] data);
    bus.write(offset, data);
  endtask

  task automatic lane_read(input logic [11:0] offset, output logic [31:0] data);
    bus.read(offset, data);
  endtask

  task automatic expect_reg(input logic [11:0] offset, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    bus.expect_read(offset, mask, value, what);
  endtask

  function automatic logic [11:0] context_offset(int k, int field);
    return 12'h400 + 12'(16 * k + field);
  endfunction

  task automatic context_write(input int k, input int field, input logic [31:0] data);
    bus.write(context_offset(k, field), data);
    model.write_context(POSITION, k, field, data);
  endtask

  task automatic load_program(input int address, input instr_t ops [$]);
    logic [63:0] word;
    foreach (ops[i]) begin
      word = 64'(ops[i]);
      bus.write(12'(((address + i) % PROGRAM_WORDS) * 2), word[31:0]);
      bus.write(12'(((address + i) % PROGRAM_WORDS) * 2 + 1), word[63:32]);
      model.ucode[POSITION][(address + i) % PROGRAM_WORDS] = word;
    end
  endtask

  // run request, with a boundary made at once while the lane is stopped
  task automatic start_lane();
    int first;
    lane_write(LANE_CONTROL, 32'h1);
    wait_cycles(8);
    first = frame_now() + 1;
    plan_run(1, first, 1);
    align_frame();
    wait_frame(first, 0);
  endtask

  // stop request in the current frame, acting at the next boundary
  task automatic stop_lane();
    lane_write(LANE_CONTROL, 32'h0);
    plan_run(0, frame_now() + 1, 1);
  endtask

  // all expected words fetched and the lane's FIFO empty
  task automatic drain_outputs(input string what);
    int waited;
    waited = 0;
    while ((model.expected.size() > 0 || out_valid) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
    check(model.expected.size() == 0,
          $sformatf("%s: %0d expected output words never came", what, model.expected.size()));
    check(!out_valid, $sformatf("%s: the output FIFO still holds words", what));
  endtask

  // sticky flags, with the drop and overflow flags that the model does not see given by the test
  task automatic expect_flags(input logic [7:0] extra, input string what);
    expect_reg(LANE_FLAGS, 32'hFF, {24'b0, model.flags[POSITION] | extra}, what);
  endtask

  task automatic expect_status(input string what);
    expect_reg(LANE_CORRECTED, 32'hFFFF_FFFF, 32'(model.corrected[POSITION]),
               {what, ", corrected errors"});
    expect_reg(LANE_UNCORRECTABLE, 32'hFFFF_FFFF, 32'(model.uncorrectable[POSITION]),
               {what, ", uncorrectable errors"});
    expect_reg(LANE_DROPPED, 32'hFFFF_FFFF, 32'(model.dropped[POSITION]),
               {what, ", dropped input words"});
  endtask

  task automatic expect_slots(input string what);
    expect_reg(LANE_SLOTS, 32'hFFFF_FFFF, 32'(register_slots), {what, ", slots"});
  endtask

  // samples that the lane wrote into each external stream, against the model's
  task automatic expect_streams(input string what);
    for (int s = 0; s < 8; s++)
      if (crossbar.enabled[s])
        for (int i = 1; i < 64; i++)
          check(crossbar.samples[s][i] === model.ext_samples[POSITION][s][i],
                $sformatf("%s: stream %0d sample %0d written as %08h, expected %08h", what, s, i,
                          crossbar.samples[s][i], model.ext_samples[POSITION][s][i]));
  endtask

  // watchdog
  initial begin
    if ($value$plusargs("watchdog_us=%f", watchdog_us))
      ;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    seed_random(longint'(seed));
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    model_reset();
    tests_started = 1;
    wait (tests_done);
    wait_cycles(20);
    $display("%0d checks, %0d failed, %0d register accesses, %0d output words, %0d cycles", checks,
             errors, bus.accesses, outputs_checked, cycle);
    if (errors != 0 || checks == 0) begin
      $display("first failure: %s", first_failure);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
