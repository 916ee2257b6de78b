module tb_tests_external;
  import bench_pkg::*;

  localparam int STREAM_CONTROL = 0;
  localparam int STREAM_STATUS = 1;
  localparam int STREAM_BASE = 2;
  localparam int STREAM_LENGTH = 3;
  localparam int STREAM_DELAY = 4;
  localparam int STREAM_RINGS = 5;

  localparam logic [15:0] CACHE_UNDERRUNS = 16'hF1C1;
  localparam logic [15:0] CACHE_LOST_READS = 16'hF1C2;
  localparam logic [15:0] CACHE_LOST_WRITES = 16'hF1C3;
  localparam logic [15:0] CACHE_DROPPED = 16'hF1C4;
  localparam logic [15:0] CACHE_ERRORS = 16'hF1C5;
  localparam logic [15:0] CACHE_STATUS = 16'hF1C6;

  localparam int DELAY = 32;
  localparam int LINE_WORDS = 32;

  int lanes;
  int period;
  int tap_offset [MAX_LANES];
  int pair_offset [MAX_LANES];
  int miss_offset [MAX_LANES];
  int tap_bank [MAX_LANES];
  int pair_bank [MAX_LANES];

  function automatic logic [15:0] stream_reg(int lane, int stream, int field);
    return 16'hF000 | 16'(8 * (8 * lane + stream) + field);
  endfunction

  function automatic logic [31:0] stream_base(int lane, int stream);
    return 32'h1000_0000 + 32'h1000 * 32'(8 * lane + stream);
  endfunction

  // the bank that serves a lane in the lookup of a slot at this offset of a context
  function automatic int served_bank(int lane, int offset);
    return ((lane - offset / 2) % (lanes + 1) + (lanes + 1)) % (lanes + 1);
  endfunction

  // the first offset from a start at which a real bank serves the lane
  function automatic int reachable_offset(int lane, int from);
    int offset;
    offset = from + (from % 2);
    while (served_bank(lane, offset) > 3)
      offset += 2;
    return offset;
  endfunction

  // context 1 writes streams 0 and 1 from its two inputs, 2P slots apart, taps
  // stream 0 and reads stream 1 as an interpolated pair; context 0 only moves it,
  // and context 2 taps stream 0 in a slot that reaches another bank
  task automatic load_lane(input int lane);
    instr_t ops [$];
    instr_t op;
    logic [23:0] coef [4];

    tap_offset[lane] = reachable_offset(lane, 4 * period);
    tap_bank[lane] = served_bank(lane, tap_offset[lane]);
    pair_offset[lane] = reachable_offset(lane, tap_offset[lane] + 2);
    pair_bank[lane] = served_bank(lane, pair_offset[lane]);
    miss_offset[lane] = tap_offset[lane] + 2;

    for (int i = 0; i < pair_offset[lane] + 2; i++)
      ops.push_back(nop());
    op = nop();
    op.mul_src = MUL_INPUT;
    op.in_chan = 0;
    op.add_src = ADD_ZERO;
    op.acc_dst = 0;
    op.acc_we = 1;
    op.node_acc = 0;
    op.node_bank = BANK_EXTERNAL;
    op.ext_stream = 0;
    ops[0] = op;
    op.in_chan = 1;
    op.acc_dst = 1;
    op.node_acc = 1;
    op.ext_stream = 1;
    ops[2 * period] = op;

    op = nop();
    op.tap_bank = BANK_EXTERNAL;
    op.ext_stream = 0;
    op.mul_src = MUL_TAP;
    op.add_src = ADD_ZERO;
    op.acc_dst = 2;
    op.acc_we = 1;
    op.node_acc = 2;
    op.out_en = 1;
    ops[tap_offset[lane]] = op;

    op = nop();
    op.tap_bank = BANK_EXTERNAL;
    op.ext_stream = 1;
    op.lfo_sel = 1;
    ops[pair_offset[lane]] = op;
    op.lfo_sel = 0;
    op.interp = 1;
    op.mul_src = MUL_TAP;
    op.add_src = ADD_ZERO;
    op.acc_dst = 3;
    op.acc_we = 1;
    op.node_acc = 3;
    op.out_en = 1;
    op.out_chan = 1;
    ops[pair_offset[lane] + 1] = op;
    tb_becrux_rvb.load_program(lane, 100, ops);

    ops.delete();
    for (int i = 0; i < miss_offset[lane]; i++)
      ops.push_back(nop());
    op = nop();
    op.tap_bank = BANK_EXTERNAL;
    op.ext_stream = 0;
    op.mul_src = MUL_TAP;
    op.add_src = ADD_ZERO;
    op.acc_dst = 2;
    op.acc_we = 1;
    op.node_acc = 2;
    op.out_en = 1;
    ops.push_back(op);
    tb_becrux_rvb.load_program(lane, 200, ops);
    ops.delete();
    for (int i = 0; i < 7; i++)
      ops.push_back(nop());
    tb_becrux_rvb.load_program(lane, 250, ops);

    coef = '{COEF_MINUS_ONE, 24'h0, 24'h0, 24'h0};
    tb_becrux_rvb.lane_tests.set_context(lane, 0, 250, 7, 0, coef);
    tb_becrux_rvb.lane_tests.set_context(lane, 1, 100, pair_offset[lane] + 2, 0, coef);
    // depth 1 keeps the integer part of the LFO offset at 0 and sweeps the fraction
    tb_becrux_rvb.context_write(lane, 1, FIELD_LFO0 + 1, 32'h0531);
    tb_becrux_rvb.context_write(lane, 1, FIELD_LFO0 + 2, 32'd1);
    tb_becrux_rvb.context_write(lane, 1, FIELD_LFO0, 32'h1111);
    tb_becrux_rvb.context_write(lane, 2, FIELD_ENTRY, 32'd200);
    tb_becrux_rvb.context_write(lane, 2, FIELD_LENGTH, 32'(miss_offset[lane] + 1));
    for (int c = 0; c < 4; c++)
      tb_becrux_rvb.context_write(lane, 2, FIELD_COEF + c, {8'b0, coef[c]});
  endtask

  // read ring of global stream g at index g, write ring at 31 - g in the same bank
  task automatic configure_stream(input int lane, input int stream);
    int bank;
    int global_index;
    bank = (stream == 0) ? tap_bank[lane] : pair_bank[lane];
    global_index = 8 * lane + stream;
    tb_becrux_rvb.regs.write(stream_reg(lane, stream, STREAM_BASE), stream_base(lane, stream));
    tb_becrux_rvb.regs.write(stream_reg(lane, stream, STREAM_LENGTH), 32'(LINE_WORDS));
    tb_becrux_rvb.regs.write(stream_reg(lane, stream, STREAM_DELAY), 32'(DELAY));
    tb_becrux_rvb.regs.write(stream_reg(lane, stream, STREAM_RINGS),
                             {17'b0, 5'(31 - global_index), 2'(bank), 1'b0, 5'(global_index),
                              2'(bank)});
  endtask

  // the stream's samples count from this frame, whose node write it misses
  task automatic enable_stream(input int lane, input int stream, input int frame_index);
    check(frame_index_now() == frame_index && frame_cycle_now() > 100,
          $sformatf("external: enable of lane %0d stream %0d outside frame %0d", lane, stream,
                    frame_index));
    tb_becrux_rvb.regs.write(stream_reg(lane, stream, STREAM_CONTROL), 1);
    tb_becrux_rvb.model.enable_stream(lane, stream, int'(tb_becrux_rvb.frame_number(frame_index)),
                                      DELAY, (stream == 0) ? tap_bank[lane] : pair_bank[lane]);
  endtask

  function automatic int frame_index_now();
    return tb_becrux_rvb.frame_index_now();
  endfunction

  function automatic int frame_cycle_now();
    return tb_becrux_rvb.frame_cycle_now();
  endfunction

  // Each sin_frame pulse while the lanes are stopped begins a frame, so pulses step
  // the frame number to a chosen value. Frame index 0 is the frame of the last pulse,
  // the lanes run from index 1, and lane l's streams are enabled in frame index
  // LANES - 1 - l, where the frame number plus the lane plus one is a multiple of 16.
  // Block 0 of each line then begins with the enable frame, so every write-ring half
  // fills from its first word.
  task automatic set_up();
    logic [31:0] data;
    int pulses;
    longint pulse;

    tb_becrux_rvb.lane_tests.start();
    lanes = tb_becrux_rvb.lanes;
    period = 2 * (lanes + 1);
    for (int l = 0; l < lanes; l++) begin
      load_lane(l);
      configure_stream(l, 0);
      configure_stream(l, 1);
    end

    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    pulses = (32 - lanes - int'(data[19:16]) - 1) % 16 + 1;
    for (int i = 0; i < pulses; i++) begin
      pulse = core_cycle + 60;
      tb_becrux_rvb.sample_in.pulse_frame(pulse);
      tb_becrux_rvb.wait_until_cycle(pulse + 2);
    end
    frame_origin = pulse;
    tb_becrux_rvb.wait_until_cycle(pulse + 150);
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    frame_number_origin = int'(data[31:16]);
    check(int'(data[19:16]) == (32 - lanes) % 16,
          $sformatf("external: frame number %0d after %0d sin_frame pulses", data[31:16], pulses));
    for (int l = 0; l < lanes; l++)
      tb_becrux_rvb.lane_tests.set_running(l, 1, 1);
  endtask

  task automatic plan_inputs(input int first, input int last);
    for (int f = first; f <= last; f++)
      for (int l = 0; l < lanes; l++)
        for (int c = 0; c < 2; c++)
          tb_becrux_rvb.lane_tests.plan_input(f, 3000 + 40 * l + 20 * c, l, 1, c,
                                              tb_becrux_rvb.lane_tests.random_sample(30));
    tb_becrux_rvb.lane_tests.schedule_inputs();
  endtask

  // stream enables, the context toggles and the phase misses of one frame; with
  // one_write, lane 0 enables stream 0 alone
  task automatic frame_actions(input int f, input bit toggles, input bit one_write);
    for (int l = 0; l < lanes; l++)
      if (f == lanes - 1 - l) begin
        enable_stream(l, 0, f);
        if (l != 0 || !one_write)
          enable_stream(l, 1, f);
      end
    if (!toggles)
      return;
    // context 0 off for one frame moves context 1 by 2P slots, which keeps its banks
    if (f == lanes + 3 || f == lanes + 4)
      for (int l = 0; l < lanes; l++)
        tb_becrux_rvb.context_write(l, 0, FIELD_ENABLE, (f == lanes + 4) ? 1 : 0);
    // context 2 for one frame: a tap that reaches no bank of its stream
    if (f == lanes + 6 || f == lanes + 7)
      for (int l = 0; l < lanes; l++)
        tb_becrux_rvb.context_write(l, 2, FIELD_ENABLE, (f == lanes + 6) ? 1 : 0);
    if (f == lanes + 8) begin
      for (int l = 0; l < lanes; l++) begin
        tb_becrux_rvb.lane_tests.expect_model_flags(l, 8'h20, "external: phase miss");
        tb_becrux_rvb.lane_tests.clear_flags(l, 8'h20);
      end
    end
  endtask

  // the four words of block 0 of a stream hold its first 16 samples
  task automatic check_block_zero(input int lane, input int stream);
    logic [127:0] word;
    logic [127:0] want;
    for (int w = 0; w < 4; w++) begin
      word = tb_becrux_rvb.axi.peek(stream_base(lane, stream) + 32'(16 * w));
      for (int p = 0; p < 4; p++)
        want[32 * p +: 32] = tb_becrux_rvb.model.ext_samples[lane][stream][4 * w + p];
      check(word === want,
            $sformatf("external: lane %0d stream %0d DRAM word %0d is %032h, expected %032h", lane,
                      stream, w, word, want));
    end
  endtask

  // lines written and read back through DRAM: block contents in DRAM, taps and
  // interpolated pairs against the model, phase misses, context toggles, random
  // DRAM never played, then a core reset with a write burst in flight
  task automatic external_lines();
    int last;
    int reads_before;
    int writes_before;
    int waited;

    tb_becrux_rvb.axi.latency_min = 6;
    tb_becrux_rvb.axi.latency_max = 80;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.aw_ready_percent = 60;
    tb_becrux_rvb.axi.w_ready_percent = 70;
    tb_becrux_rvb.axi.ar_ready_percent = 60;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());
    set_up();
    last = lanes + 33;
    plan_inputs(1, last);

    for (int f = 0; f <= last; f++) begin
      tb_becrux_rvb.wait_frame(f, 6000);
      tb_becrux_rvb.lane_tests.model_frame(f);
      frame_actions(f, 1, 0);
      // no DRAM read before the first write-back, in frame index 15
      if (f == 14)
        check(tb_becrux_rvb.axi.ar_count == 0,
              $sformatf("external: %0d DRAM reads before any write-back",
                        tb_becrux_rvb.axi.ar_count));
      if (f == lanes + 16)
        for (int l = 0; l < lanes; l++) begin
          check_block_zero(l, 0);
          check_block_zero(l, 1);
        end
      // write-back of block 1 stalls in W from here on, which meets lane 0 only
      if (f == lanes + 29) begin
        tb_becrux_rvb.axi.w_ready_percent = 0;
        tb_becrux_rvb.axi.hold_b = 1;
      end
    end
    tb_becrux_rvb.compare_outputs("external", 1, last);
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.lane_tests.expect_model_flags(l, 8'b0010_1001, "external");
      for (int s = 0; s < 2; s++)
        tb_becrux_rvb.regs.expect_read(stream_reg(l, s, STREAM_STATUS), 32'h7, 0,
                                       $sformatf("external: lane %0d stream %0d status", l, s));
    end
    tb_becrux_rvb.regs.expect_read(CACHE_UNDERRUNS, 32'hFFFF, 0, "external: ring underruns");
    tb_becrux_rvb.regs.expect_read(CACHE_DROPPED, 32'hFFFF, 0, "external: dropped words");
    tb_becrux_rvb.regs.expect_read(CACHE_ERRORS, 32'hFFFF, 0, "external: error responses");
    for (int l = 0; l < lanes; l++)
      check(!tb_becrux_rvb.model.unsupported[l], "external: the model left its sample window");

    // core reset with an AW issued and its W beats held back
    waited = 0;
    while (tb_becrux_rvb.axi.write_bursts.size() == 0 && waited < 8000) begin
      @(posedge tb_becrux_rvb.clk_axi);
      waited++;
    end
    check(tb_becrux_rvb.axi.write_bursts.size() > 0,
          "external: no write burst waiting for its W beats");
    writes_before = tb_becrux_rvb.axi.bursts_written;
    #0.3;
    tb_becrux_rvb.core_reset(tb_becrux_rvb.core_reset_ns);
    tb_becrux_rvb.axi.w_ready_percent = 100;
    tb_becrux_rvb.axi.hold_b = 0;
    tb_becrux_rvb.wait_core_cycles(2000);
    check(tb_becrux_rvb.axi.outstanding() == 0,
          $sformatf("external: %0d AXI transfers still open after the core reset",
                    tb_becrux_rvb.axi.outstanding()));
    check(tb_becrux_rvb.axi.bursts_written > writes_before,
          "external: W beats of an issued AW not sent after the core reset");

    // the lines start again over old DRAM contents, and taps read zero
    reads_before = tb_becrux_rvb.axi.ar_count;
    tb_becrux_rvb.wait_clear_done();
    tb_becrux_rvb.model.reset_all(lanes);
    tb_becrux_rvb.sample_out.clear();
    tb_becrux_rvb.lane_tests.clear_plan();
    for (int l = 0; l < lanes; l++) begin
      load_lane(l);
      configure_stream(l, 0);
      configure_stream(l, 1);
    end
    tb_becrux_rvb.find_frames();
    for (int l = 0; l < lanes; l++)
      tb_becrux_rvb.lane_tests.set_running(l, 1, 1);
    for (int l = 0; l < lanes; l++) begin
      enable_stream(l, 0, 0);
      enable_stream(l, 1, 0);
    end
    plan_inputs(1, 2);
    for (int f = 1; f <= 2; f++) begin
      tb_becrux_rvb.wait_frame(f, 6000);
      tb_becrux_rvb.lane_tests.model_frame(f);
    end
    tb_becrux_rvb.compare_outputs("external: after the core reset", 1, 2);
    check(tb_becrux_rvb.axi.ar_count == reads_before,
          "external: DRAM read for a line that was not written since the core reset");
  endtask

  // an AXI reset alone with AR, AW and W in flight, then a core reset with a read
  // burst in flight; lane 0 writes one stream only, because a second write waiting
  // for the burst buffer would hold the reads back in the request FIFO
  task automatic axi_resets();
    int last;
    int in_flight;
    int generation [MAX_LANES][2];
    logic [31:0] data;
    logic [31:0] lost_reads;
    logic [31:0] lost_writes;
    int waited;

    tb_becrux_rvb.axi.latency_min = 4;
    tb_becrux_rvb.axi.latency_max = 40;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());
    set_up();
    last = lanes + 15;
    plan_inputs(1, last);

    for (int f = 0; f <= last; f++) begin
      tb_becrux_rvb.wait_frame(f, (f == last) ? 2000 : 6000);
      tb_becrux_rvb.lane_tests.model_frame(f);
      frame_actions(f, 0, 1);
      // lane 0 writes block 0 back in frame LANES + 14; its W beats and B stall, and
      // the reads of the other lanes' block 0 stall in R
      if (f == lanes + 13) begin
        tb_becrux_rvb.axi.w_ready_percent = 0;
        tb_becrux_rvb.axi.hold_b = 1;
        tb_becrux_rvb.axi.hold_r = 1;
      end
    end

    check(tb_becrux_rvb.axi.write_bursts.size() > 0 && tb_becrux_rvb.axi.reads.size() > 0,
          $sformatf("axi_reset: %0d AW waiting for W, %0d AR waiting for R at the AXI reset",
                    tb_becrux_rvb.axi.write_bursts.size(), tb_becrux_rvb.axi.reads.size()));
    tb_becrux_rvb.regs.read(CACHE_STATUS, data);
    in_flight = int'(data[6:4]);
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s < 2; s++) begin
        tb_becrux_rvb.regs.read(stream_reg(l, s, STREAM_CONTROL), data);
        generation[l][s] = int'(data[9:8]);
      end
    #0.3;
    tb_becrux_rvb.axi_reset(tb_becrux_rvb.axi_reset_ns);
    tb_becrux_rvb.axi.w_ready_percent = 100;
    tb_becrux_rvb.axi.hold_b = 0;
    tb_becrux_rvb.axi.hold_r = 1;
    tb_becrux_rvb.regs.read(CACHE_LOST_READS, lost_reads);
    tb_becrux_rvb.regs.read(CACHE_LOST_WRITES, lost_writes);
    check(lost_reads[15:0] > 0 && lost_writes[15:0] > 0
          && int'(lost_reads[15:0] + lost_writes[15:0]) == in_flight,
          $sformatf("axi_reset: %0d reads and %0d writes counted lost of %0d in flight",
                    lost_reads[15:0], lost_writes[15:0], in_flight));
    tb_becrux_rvb.regs.read(stream_reg(0, 0, STREAM_STATUS), data);
    check(data[1] === 1'b1, "axi_reset: lane 0 stream 0 lost bit after its write was lost");
    tb_becrux_rvb.regs.read(stream_reg(0, 0, STREAM_CONTROL), data);
    check(int'(data[9:8]) != generation[0][0], "axi_reset: lane 0 stream 0 generation unchanged");
    tb_becrux_rvb.regs.read(CACHE_STATUS, data);
    check(data[0] === 1'b0, "axi_reset: AXI reset still seen on clk_core after it ended");

    // the emptied halves are read again; a core reset meets that read in R
    waited = 0;
    while (tb_becrux_rvb.axi.reads.size() == 0 && waited < 8000) begin
      @(posedge tb_becrux_rvb.clk_axi);
      waited++;
    end
    check(tb_becrux_rvb.axi.reads.size() > 0, "axi_reset: no read issued again after the AXI reset");
    tb_becrux_rvb.axi.hold_r = 0;
    repeat (1 + random_below(6))
      @(posedge tb_becrux_rvb.clk_axi);
    #0.2;
    tb_becrux_rvb.core_reset(tb_becrux_rvb.core_reset_ns);
    tb_becrux_rvb.wait_core_cycles(1000);
    check(tb_becrux_rvb.axi.outstanding() == 0,
          $sformatf("axi_reset: %0d AXI transfers still open after the core reset",
                    tb_becrux_rvb.axi.outstanding()));
    tb_becrux_rvb.compare_outputs("axi_reset", 1, last);
  endtask

endmodule
