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

  // Frames in which every lane is stopped are cut short by sin_frame pulses, so the
  // lanes run only in the frames that need them. Lane 0 writes ring positions 2, 3, 7,
  // 11 and 15 of its four streams, which completes one half of each, and lane 1
  // completes one word of each of its eight streams. Frame index R counts frames from
  // the enable frame, whose number is a multiple of 32.
  localparam int SHORT_FRAME = 160;
  localparam logic [6:0] AXI_SETTING = 7'h5A;

  int run_frame [6] = '{1, 2, 6, 10, 14, 34};
  longint frame_begin;
  int frame_index;
  int enable_number;
  bit lane_request [MAX_LANES];
  bit request_at_words [MAX_LANES];
  int generation_at_enable [16];

  function automatic bit runs(int lane, int r);
    // lane 1 is stopped in frame 2, for the register checks, and only lanes 0 and 1 run
    if ((lane == 1 && r == 2) || lane > 1)
      return 0;
    foreach (run_frame[i])
      if (run_frame[i] == r)
        return 1;
    return 0;
  endfunction

  function automatic logic [31:0] global_stream_reg(int global_index, int field);
    return 16'hF000 | 16'(8 * global_index + field);
  endfunction

  function automatic int stream_read_bank(int lane, int stream);
    if (lane == 0)
      return (stream == 0) ? 0 : (stream == 1) ? 2 : (stream == 2) ? 1 : 3;
    return (stream == 0) ? 1 : (8 * lane + stream) % 4;
  endfunction

  // the next even offset from a start at which the lane reaches the bank
  function automatic int offset_to_bank(int lane, int from, int bank);
    int offset;
    offset = from + (from % 2);
    while (served_bank(lane, offset) != bank)
      offset += 2;
    return offset;
  endfunction

  // lane 0: nodes of streams 0 to 2 at offsets 0, 2P and 4P, taps of streams 0 to 2
  // at offsets that reach their read rings, an interpolated pair on stream 0, a tap
  // of stream 0 at an offset that reaches another bank, and the node of stream 3
  task automatic load_stream_lanes();
    instr_t ops [$];
    instr_t op;
    int tap_at [3];
    int pair_at;
    int miss_at;
    logic [23:0] coef [4];

    tap_at[0] = offset_to_bank(0, 3 * period, stream_read_bank(0, 0));
    tap_at[1] = offset_to_bank(0, tap_at[0] + 2, stream_read_bank(0, 1));
    tap_at[2] = offset_to_bank(0, tap_at[1] + 2, stream_read_bank(0, 2));
    pair_at = offset_to_bank(0, tap_at[2] + 2, stream_read_bank(0, 0));
    miss_at = pair_at + 2;
    while (served_bank(0, miss_at) == stream_read_bank(0, 0))
      miss_at += 2;
    for (int i = 0; i < miss_at + 2; i++)
      ops.push_back(nop());
    for (int s = 0; s < 3; s++) begin
      op = nop();
      op.mul_src = MUL_INPUT;
      op.in_chan = 1'(s == 1);
      op.coef_sel = 2'(s == 2);
      op.add_src = ADD_ZERO;
      op.acc_dst = 2'(s);
      op.acc_we = 1;
      op.node_acc = 2'(s);
      op.node_bank = BANK_EXTERNAL;
      op.ext_stream = 3'(s);
      ops[period * s] = op;
    end
    for (int s = 0; s < 3; s++) begin
      op = nop();
      op.tap_bank = BANK_EXTERNAL;
      op.ext_stream = 3'(s);
      op.add_src = ADD_TAP;
      op.acc_dst = 3;
      op.acc_we = 1;
      op.node_acc = 3;
      op.out_en = 1;
      op.out_chan = 1'(s == 1);
      ops[tap_at[s]] = op;
    end
    op = nop();
    op.tap_bank = BANK_EXTERNAL;
    op.lfo_sel = 1;
    ops[pair_at] = op;
    op.lfo_sel = 0;
    op.interp = 1;
    op.add_src = ADD_TAP;
    op.acc_dst = 3;
    op.acc_we = 1;
    op.node_acc = 3;
    op.out_en = 1;
    op.out_chan = 1;
    ops[pair_at + 1] = op;
    op = nop();
    op.tap_bank = BANK_EXTERNAL;
    op.add_src = ADD_TAP;
    op.acc_dst = 3;
    op.acc_we = 1;
    op.node_acc = 3;
    op.out_en = 1;
    ops[miss_at] = op;
    op = nop();
    op.node_bank = BANK_EXTERNAL;
    op.ext_stream = 3;
    op.node_acc = 2;
    ops[miss_at + 1] = op;
    tb_becrux_rvb.load_program(0, 100, ops);
    coef = '{COEF_MINUS_ONE, 24'h300000, 24'h0, 24'h0};
    tb_becrux_rvb.lane_tests.set_context(0, 1, 100, ops.size(), 0, coef);
    // depth 1 keeps the integer part of the LFO offset at 0 and sweeps the fraction
    tb_becrux_rvb.context_write(0, 1, FIELD_LFO0 + 1, 32'h0531);
    tb_becrux_rvb.context_write(0, 1, FIELD_LFO0 + 2, 32'd1);
    tb_becrux_rvb.context_write(0, 1, FIELD_LFO0, 32'h1111);

    // lane 1: contexts 1 to 8 write one stream each from accumulator 0, 2P slots
    // apart, and context 9 taps stream 0
    coef = '{24'h0, 24'h0, 24'h0, 24'h0};
    ops.delete();
    op = nop();
    op.node_bank = BANK_EXTERNAL;
    op.node_acc = 0;
    ops.push_back(op);
    op = nop();
    op.tap_bank = BANK_EXTERNAL;
    op.add_src = ADD_TAP;
    op.acc_dst = 2;
    op.acc_we = 1;
    op.node_acc = 2;
    op.out_en = 1;
    ops.push_back(op);
    tb_becrux_rvb.load_program(1, 140, ops);
    for (int k = 1; k <= 8; k++) begin
      tb_becrux_rvb.lane_tests.set_context(1, k, 140, 1, 0, coef);
      if (k > 1)
        tb_becrux_rvb.context_write(1, k, FIELD_EXT_BASE, 32'(k - 1));
    end
    tb_becrux_rvb.lane_tests.set_context(1, 9, 141, 1, 0, coef);
  endtask

  // each lane writes 768 words of bank 4 every sixteenth slot in three contexts, and
  // three more contexts read them back once; the contexts start disabled
  int sweep_first [MAX_LANES];

  task automatic load_sweep();
    instr_t ops [$];
    instr_t op;
    for (int i = 0; i < 16; i++) begin
      op = nop();
      if (i == 0) begin
        op.node_bank = 4;
        op.node_acc = 3;
        op.loop_begin = 1;
        op.loop_count = 255;
      end
      op.stride = 1;
      op.loop_end = (i == 15);
      ops.push_back(op);
    end
    op = nop();
    op.tap_bank = 4;
    op.stride = 1;
    op.loop_begin = 1;
    op.loop_end = 1;
    op.loop_count = 255;
    ops.push_back(op);
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.load_program(l, 400, ops);
      sweep_first[l] = (l == 0) ? 2 : 10;
      for (int j = 0; j < 6; j++) begin
        tb_becrux_rvb.context_write(l, sweep_first[l] + j, FIELD_ENTRY, (j < 3) ? 400 : 416);
        tb_becrux_rvb.context_write(l, sweep_first[l] + j, FIELD_LENGTH, (j < 3) ? 4096 : 256);
        if (j % 3 != 0)
          tb_becrux_rvb.context_write(l, sweep_first[l] + j, FIELD_BASE, 32'(256 * (j % 3)));
      end
    end
  endtask

  // read rings at index g in the bank that the tap reaches, write rings at 16 + g
  task automatic configure_streams();
    int g;
    for (int l = 0; l < 2; l++)
      for (int s = 0; s < ((l == 0) ? 4 : 8); s++) begin
        g = 8 * l + s;
        tb_becrux_rvb.regs.write(global_stream_reg(g, STREAM_BASE), stream_base(l, s));
        tb_becrux_rvb.regs.write(global_stream_reg(g, STREAM_LENGTH), 32'(LINE_WORDS));
        tb_becrux_rvb.regs.write(global_stream_reg(g, STREAM_DELAY), 32'(DELAY));
        tb_becrux_rvb.regs.write(global_stream_reg(g, STREAM_RINGS),
                                 {17'b0, 5'(16 + g), 2'(g % 4), 1'b0, 5'(g),
                                  2'(stream_read_bank(l, s))});
      end
  endtask

  // registers of the line cache and the global block after reset and after writes
  task automatic global_registers();
    logic [31:0] data;
    tb_becrux_rvb.regs.expect_read(16'hF1C0, 32'hFFFF_FFFF, 32'h3, "streams: AXI settings after reset");
    for (int a = 1; a <= 7; a++)
      tb_becrux_rvb.regs.expect_read(16'hF1C0 + 16'(a), 32'hFFFF_FFFF, 0,
                                     $sformatf("streams: register %03h after reset", 12'h1C0 + a));
    tb_becrux_rvb.regs.expect_read(GLOBAL_STATUS, 32'hFFFF_FFFF, 0, "streams: global status");
    tb_becrux_rvb.regs.expect_read(16'hF203, 32'hFFFF_FFFF, 0, "streams: register 203");
    for (int f = 0; f < 8; f++)
      tb_becrux_rvb.regs.expect_read(global_stream_reg(11, f), 32'hFFFF_FFFF, 0,
                                     $sformatf("streams: stream 11 field %0d after reset", f));
    tb_becrux_rvb.regs.expect_read(global_stream_reg(8 * lanes, 2), 32'hFFFF_FFFF, 0,
                                   "streams: stream beyond 8 x LANES");

    // AXI settings keep their value through writes to other registers
    tb_becrux_rvb.regs.write(16'hF1C0, {25'b0, AXI_SETTING});
    tb_becrux_rvb.regs.write(16'hF1C1, 32'h70);
    tb_becrux_rvb.regs.write(16'hF1C7, 32'h70);
    tb_becrux_rvb.regs.write(global_stream_reg(13, STREAM_DELAY), 32'h3_FF8F);
    tb_becrux_rvb.regs.expect_read(global_stream_reg(13, STREAM_DELAY), 32'hFFFF_FFFF, 32'h3_FF8F,
                                   "streams: stream 13 delay");
    tb_becrux_rvb.regs.write(global_stream_reg(13, STREAM_DELAY), 32'h0);
    tb_becrux_rvb.lane_write(0, LANE_INJECT, 32'h0);
    tb_becrux_rvb.regs.expect_read(16'hF1C0, 32'hFFFF_FFFF, {25'b0, AXI_SETTING},
                                   "streams: AXI settings after other writes");
    tb_becrux_rvb.regs.expect_read(16'hF1C1, 32'hFFFF_FFFF, 0, "streams: underruns after a write");
  endtask

  // frames of the run
  task automatic stage_word(input int lane, input int k, input int channel, input int offset);
    logic [31:0] sample;
    logic [31:0] junk;
    sample = tb_becrux_rvb.lane_tests.random_sample(30);
    junk = random32();
    tb_becrux_rvb.sample_in.schedule(core_cycle + longint'(offset),
                                     {junk[23:0], lane[2:0], channel[0], k[3:0], sample});
    tb_becrux_rvb.model.stage_input(lane, k, channel, sample);
    request_at_words[lane] = lane_request[lane];
  endtask

  // words that the next frame's running lanes read, sent in this frame
  task automatic send_words(input int next);
    for (int l = 0; l < 2; l++)
      if (runs(l, next)) begin
        stage_word(l, 0, 0, 4 + 12 * l);
        if (l == 0) begin
          stage_word(0, 1, 0, 8);
          stage_word(0, 1, 1, 10);
        end
      end
    tb_becrux_rvb.wait_core_cycles(30);
    check(tb_becrux_rvb.sample_in.idle(), "streams: input words still waiting");
  endtask

  task automatic request(input int lane, input bit run);
    if (lane_request[lane] != run)
      tb_becrux_rvb.lane_write(lane, LANE_CONTROL, {31'b0, run});
    lane_request[lane] = run;
  endtask

  task automatic model_this_frame();
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.model.run_frame(l, enable_number + frame_index, runs(l, frame_index),
                                    request_at_words[l]);
      request_at_words[l] = lane_request[l];
    end
  endtask

  // a stopped frame: run requests and words for the next frame, then a pulse ends it
  task automatic end_stopped_frame();
    for (int l = 0; l < 2; l++)
      if (runs(l, frame_index + 1))
        request(l, 1);
    if (frame_index == 5)
      tb_becrux_rvb.lane_tests.registers_restart_check();
    if (runs(0, frame_index + 1) || runs(1, frame_index + 1))
      send_words(frame_index + 1);
    model_this_frame();
    pulse_now();
  endtask

  task automatic pulse_now();
    longint pulse;
    pulse = core_cycle + 20;
    if (pulse < frame_begin + SHORT_FRAME)
      pulse = frame_begin + SHORT_FRAME;
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    tb_becrux_rvb.wait_until_cycle(pulse + 4);
    frame_begin = pulse;
    frame_index++;
  endtask

  // a running frame: the model runs it once the frame's outputs have left, then the next
  // frame is prepared and the frame ends by itself
  task automatic start_running_frame(input int model_cycle);
    tb_becrux_rvb.wait_until_cycle(frame_begin + 1000);
    if (runs(0, frame_index + 1) || runs(1, frame_index + 1))
      send_words(frame_index + 1);
    tb_becrux_rvb.wait_until_cycle(frame_begin + longint'(model_cycle));
    model_this_frame();
  endtask

  task automatic end_running_frame();
    for (int l = 0; l < 2; l++)
      request(l, runs(l, frame_index + 1));
    check(core_cycle < frame_begin + FRAME_CYCLES - 200,
          $sformatf("streams: frame %0d prepared too late", frame_index));
    tb_becrux_rvb.wait_until_cycle(frame_begin + FRAME_CYCLES + 4);
    frame_begin += FRAME_CYCLES;
    frame_index++;
  endtask

  // All four write responses are held until the fourth burst has gone, so every
  // transaction ID is in use. Stream 0's answers OKAY and stream 1's SLVERR. The
  // writes of streams 2 and 3 are then lost to an AXI reset, and both streams restart.
  task automatic lose_held_writes();
    logic [31:0] data;
    int waited;
    waited = 0;
    while (tb_becrux_rvb.axi.write_requests.size() < 4 && waited < 12000) begin
      @(posedge tb_becrux_rvb.clk_core);
      waited++;
    end
    check(tb_becrux_rvb.axi.write_requests.size() == 4,
          $sformatf("streams: %0d write bursts with their responses held",
                    tb_becrux_rvb.axi.write_requests.size()));
    tb_becrux_rvb.regs.expect_read(16'hF1C6, 32'h71, 32'h40,
                                   "streams: four transfers in flight");
    tb_becrux_rvb.axi.unlist(tb_becrux_rvb.axi.held_responses, stream_base(0, 0));
    tb_becrux_rvb.axi.unlist(tb_becrux_rvb.axi.held_responses, stream_base(0, 1));
    waited = 0;
    while (tb_becrux_rvb.axi.b_count < 2 && waited < 4000) begin
      @(posedge tb_becrux_rvb.clk_core);
      waited++;
    end
    check(tb_becrux_rvb.axi.b_count == 2,
          $sformatf("streams: %0d write responses after two were released",
                    tb_becrux_rvb.axi.b_count));
    tb_becrux_rvb.regs.expect_read(16'hF1C6, 32'h71, 32'h20,
                                   "streams: two transfers in flight before the AXI reset");
    for (int s = 2; s < 4; s++) begin
      tb_becrux_rvb.regs.read(global_stream_reg(s, STREAM_CONTROL), data);
      check(int'(data[9:8]) == generation_at_enable[s],
            $sformatf("streams: stream %0d generation moved before its write was lost", s));
    end

    // a register read meets the reset and sees it
    #0.3;
    fork
      tb_becrux_rvb.axi_reset(tb_becrux_rvb.axi_reset_ns + 100.0);
      begin
        #5.0;
        tb_becrux_rvb.regs.expect_read(16'hF1C6, 32'h1, 32'h1,
                                       "streams: AXI reset seen in the line cache status");
      end
    join
    for (int s = 2; s < 4; s++)
      tb_becrux_rvb.axi.unlist(tb_becrux_rvb.axi.held_responses, stream_base(0, s));
    tb_becrux_rvb.regs.expect_read(CACHE_LOST_WRITES, 32'hFFFF, 32'd3,
                                   "streams: lost writes after the error response and the AXI reset");
    tb_becrux_rvb.regs.expect_read(CACHE_LOST_READS, 32'hFFFF, 32'd0,
                                   "streams: lost reads after the first AXI reset");
    tb_becrux_rvb.regs.expect_read(16'hF1C6, 32'h71, 32'h0, "streams: line cache status after the AXI reset");
  endtask

  // the first read of stream 0 block 0 fails and is issued again, that read is held
  // in R and lost to an AXI reset, and the half is fetched a third time
  task automatic lose_held_read();
    int waited;
    waited = 0;
    while (tb_becrux_rvb.axi.error_beats < 4 && waited < 6000) begin
      @(posedge tb_becrux_rvb.clk_axi);
      waited++;
    end
    tb_becrux_rvb.axi.hold_r = 1;
    check(tb_becrux_rvb.axi.error_beats == 4, "streams: no failed read of stream 0 block 0");
    waited = 0;
    while (tb_becrux_rvb.axi.reads.size() == 0 && waited < 3000) begin
      @(posedge tb_becrux_rvb.clk_axi);
      waited++;
    end
    check(tb_becrux_rvb.axi.reads.size() == 1 && tb_becrux_rvb.axi.read_requests.size() == 2,
          $sformatf("streams: %0d reads waiting after %0d requests", tb_becrux_rvb.axi.reads.size(),
                    tb_becrux_rvb.axi.read_requests.size()));
    tb_becrux_rvb.regs.expect_read(16'hF1C6, 32'h71, 32'h10,
                                   "streams: one read in flight before the second AXI reset");
    #0.4;
    tb_becrux_rvb.axi_reset(tb_becrux_rvb.axi_reset_ns);
    tb_becrux_rvb.axi.hold_r = 0;
    tb_becrux_rvb.regs.expect_read(CACHE_LOST_READS, 32'hFFFF, 32'd1,
                                   "streams: lost reads after the second AXI reset");
    waited = 0;
    while (tb_becrux_rvb.axi.r_count < 8 && waited < 6000) begin
      @(posedge tb_becrux_rvb.clk_axi);
      waited++;
    end
    check(tb_becrux_rvb.axi.read_requests.size() == 3 && tb_becrux_rvb.axi.r_count == 8,
          $sformatf("streams: %0d reads and %0d beats after the lost read",
                    tb_becrux_rvb.axi.read_requests.size(), tb_becrux_rvb.axi.r_count));
  endtask

  // Double-bit errors go into every bit position of each lane, first bit b and second
  // bit b + 20, while the writers run. Every word is read once, so each injection
  // counts once. The 78 writes take up to 8,200 cycles at 10 plus 6 clk_reg edges an
  // access.
  task automatic inject_every_bit();
    int lane;
    int bit_index;
    int slot;
    logic [14:0] setting;
    for (int i = 0; i < 2 * 39; i++) begin
      lane = i % 2;
      bit_index = i / 2;
      setting = {1'b1, 1'b1, 1'b1, 6'((bit_index + 20) % 39), 6'(bit_index)};
      slot = int'(core_cycle - frame_begin);
      check(slot > 100 && slot < 12000,
            $sformatf("streams: injection %0d issued in frame cycle %0d", i, slot));
      tb_becrux_rvb.lane_write(lane, LANE_INJECT, {17'b0, setting});
      tb_becrux_rvb.model.plan_injection(lane, enable_number + frame_index, slot + 7, setting);
    end
  endtask

  function automatic int block_of(logic [31:0] address, output int global_index);
    global_index = -1;
    for (int g = 0; g < 16; g++)
      if (address >= stream_base(g / 8, g % 8) && address < stream_base(g / 8, g % 8) + 32'h1000)
        global_index = g;
    return int'((address & 32'hFFF) / 64);
  endfunction

  // every burst of the run against the transfers that the plan leads to. Block 1 of a
  // stream is the node's previous block, never written, when the taps first target
  // it, and may be read once.
  task automatic check_bursts();
    int g;
    int block;
    int block_zero_reads;
    int block_one_reads [16];
    bit written [4];
    block_zero_reads = 0;
    for (int i = 0; i < 16; i++)
      block_one_reads[i] = 0;
    written = '{0, 0, 0, 0};
    foreach (tb_becrux_rvb.axi.write_requests[i]) begin
      block = block_of(tb_becrux_rvb.axi.write_requests[i].address, g);
      if (g >= 0 && g < 4 && block == 0 && !written[g])
        written[g] = 1;
      else
        fail($sformatf("streams: write burst at %08h", tb_becrux_rvb.axi.write_requests[i].address));
      check({tb_becrux_rvb.axi.write_requests[i].prot, tb_becrux_rvb.axi.write_requests[i].cache}
            == AXI_SETTING, $sformatf("streams: AWCACHE and AWPROT of the burst at %08h",
                                      tb_becrux_rvb.axi.write_requests[i].address));
    end
    check(written[0] && written[1] && written[2] && written[3],
          "streams: a block of lane 0 was not written");
    foreach (tb_becrux_rvb.axi.read_requests[i]) begin
      block = block_of(tb_becrux_rvb.axi.read_requests[i].address, g);
      if (g == 0 && block == 0)
        block_zero_reads++;
      else if (g >= 0 && (g < 4 || g >= 8) && block == 1)
        block_one_reads[g]++;
      else
        fail($sformatf("streams: read burst at %08h", tb_becrux_rvb.axi.read_requests[i].address));
      check({tb_becrux_rvb.axi.read_requests[i].prot, tb_becrux_rvb.axi.read_requests[i].cache}
            == AXI_SETTING, $sformatf("streams: ARCACHE and ARPROT of the burst at %08h",
                                      tb_becrux_rvb.axi.read_requests[i].address));
    end
    check(block_zero_reads == 3, $sformatf("streams: stream 0 block 0 read %0d times", block_zero_reads));
    for (int i = 0; i < 16; i++)
      check(block_one_reads[i] <= 1,
            $sformatf("streams: stream %0d block 1 read %0d times", i, block_one_reads[i]));
  endtask

  // positions 2 and 3 of each word of stream 0 block 0 hold samples 1 and 2 + 4 w,
  // and positions 0 and 1 keep the gather register's reset contents, not judged
  task automatic check_stream_block();
    logic [127:0] word;
    for (int w = 0; w < 4; w++) begin
      word = tb_becrux_rvb.axi.peek(stream_base(0, 0) + 32'(16 * w));
      check(word[95:64] === tb_becrux_rvb.model.ext_samples[0][0][1]
            && word[127:96] === tb_becrux_rvb.model.ext_samples[0][0][2 + 4 * w],
            $sformatf("streams: stream 0 DRAM word %0d is %032h, samples %08h and %08h expected",
                      w, word, tb_becrux_rvb.model.ext_samples[0][0][1],
                      tb_becrux_rvb.model.ext_samples[0][0][2 + 4 * w]));
    end
  endtask

  task automatic streams();
    logic [31:0] data;
    int pulses;
    longint pulse;
    int waited;

    tb_becrux_rvb.axi.latency_min = 4;
    tb_becrux_rvb.axi.latency_max = 30;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.aw_ready_percent = 70;
    tb_becrux_rvb.axi.w_ready_percent = 80;
    tb_becrux_rvb.axi.ar_ready_percent = 70;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());
    tb_becrux_rvb.lane_tests.start();
    tb_becrux_rvb.lane_tests.register_lanes = 2;
    lanes = tb_becrux_rvb.lanes;
    period = 2 * (lanes + 1);
    global_registers();

    // frames stepped by sin_frame, then a core reset: the line cache's frame counts
    // start again from the reset
    for (int i = 0; i < 3; i++) begin
      pulse = core_cycle + 60;
      tb_becrux_rvb.sample_in.pulse_frame(pulse);
      tb_becrux_rvb.wait_until_cycle(pulse + 2);
    end
    tb_becrux_rvb.wait_core_cycles(100);
    #0.3;
    tb_becrux_rvb.core_reset(tb_becrux_rvb.core_reset_ns);
    tb_becrux_rvb.wait_clear_done();
    tb_becrux_rvb.regs.write(16'hF1C0, {25'b0, AXI_SETTING});

    tb_becrux_rvb.lane_tests.registers_setup(300, 0);
    load_stream_lanes();
    load_sweep();
    configure_streams();
    tb_becrux_rvb.axi.write_errors.push_back(stream_base(0, 1));
    for (int s = 0; s < 4; s++)
      tb_becrux_rvb.axi.held_responses.push_back(stream_base(0, s));
    tb_becrux_rvb.axi.read_errors.push_back(stream_base(0, 0));

    // the frame number steps to a multiple of 32, with no pulse in port frame cycles 1
    // to LAST_UNCOUNTED_CYCLE, which would move the line engine's frame count against
    // the frame number
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    while (data[14:0] < 15'd300 || data[14:0] > 15'd23000) begin
      tb_becrux_rvb.wait_core_cycles(800);
      tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    end
    pulses = (32 - int'(data[20:16]) % 32) % 32;
    if (pulses == 0)
      pulses = 32;
    for (int i = 0; i < pulses; i++) begin
      pulse = core_cycle + 40;
      tb_becrux_rvb.sample_in.pulse_frame(pulse);
      tb_becrux_rvb.wait_until_cycle(pulse + 2);
    end
    frame_begin = pulse;
    frame_index = 0;
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    enable_number = int'(data[31:16]);
    frame_number_origin = enable_number;
    check(enable_number % 32 == 0, $sformatf("streams: enable frame number %0d", enable_number));
    for (int l = 0; l < MAX_LANES; l++) begin
      lane_request[l] = 0;
      request_at_words[l] = 0;
    end

    // frame 0: the streams are enabled
    for (int l = 0; l < 2; l++)
      for (int s = 0; s < ((l == 0) ? 4 : 8); s++) begin
        tb_becrux_rvb.regs.write(global_stream_reg(8 * l + s, STREAM_CONTROL), 1);
        tb_becrux_rvb.model.enable_stream(l, s, enable_number, DELAY, stream_read_bank(l, s));
      end
    for (int g = 0; g < 16; g++) begin
      tb_becrux_rvb.regs.read(global_stream_reg(g, STREAM_CONTROL), data);
      generation_at_enable[g] = int'(data[9:8]);
      check(data[0] === ((g < 4 || g >= 8) ? 1'b1 : 1'b0),
            $sformatf("streams: stream %0d control reads %08h", g, data));
    end
    end_stopped_frame();

    while (frame_index <= 34) begin
      if (runs(0, frame_index) || runs(1, frame_index)) begin
        if (frame_index == 14) begin
          tb_becrux_rvb.wait_until_cycle(frame_begin + 120);
          inject_every_bit();
        end
        start_running_frame((frame_index == 34) ? 1500 : 6000);
        case (frame_index)
          1: tb_becrux_rvb.lane_tests.registers_step(1, 300, 0);
          2: tb_becrux_rvb.lane_tests.registers_step(2, 300, 0);
          6: tb_becrux_rvb.lane_tests.registers_step(3, 300, 0);
          10: tb_becrux_rvb.lane_tests.registers_step(4, 300, 0);
          14: begin
            lose_held_writes();
            for (int s = 1; s < 4; s++)
              tb_becrux_rvb.model.restart_stream(0, s, enable_number + 15);
          end
          default: ;
        endcase
        if (frame_index == 34) begin
          for (int l = 0; l < 2; l++)
            request(l, 0);
          break;
        end
        end_running_frame();
      end else begin
        if (frame_index == 16)
          lose_held_read();
        // lane 1's halves, each one word of four, are lost once its node is 8 samples
        // into the next half, in frame 22
        if (frame_index == 23) begin
          tb_becrux_rvb.regs.expect_read(CACHE_DROPPED, 32'hFFFF, 32'd8,
                                         "streams: lost halves of lane 1");
          for (int s = 0; s < 8; s++)
            tb_becrux_rvb.model.restart_stream(1, s, enable_number + 23);
        end
        if (frame_index == 13)
          for (int l = 0; l < 2; l++)
            for (int j = 0; j < 6; j++)
              tb_becrux_rvb.context_write(l, sweep_first[l] + j, FIELD_ENABLE, 1);
        end_stopped_frame();
      end
    end

    // outputs, flags and counters of the lanes
    tb_becrux_rvb.compare_outputs("streams", 1, 34);
    for (int l = 0; l < lanes; l++)
      tb_becrux_rvb.lane_tests.expect_model_flags(l, 8'hFF, "streams");
    tb_becrux_rvb.lane_tests.registers_finish();
    check(tb_becrux_rvb.model.uncorrectable[0] >= 39 && tb_becrux_rvb.model.uncorrectable[1] >= 39,
          "streams: the injected bits reach no read");

    // the line cache after the run
    waited = 0;
    while (tb_becrux_rvb.axi.outstanding() != 0 && waited < 4000) begin
      @(posedge tb_becrux_rvb.clk_core);
      waited++;
    end
    check(tb_becrux_rvb.axi.outstanding() == 0,
          $sformatf("streams: %0d AXI transfers still open", tb_becrux_rvb.axi.outstanding()));
    check_bursts();
    check_stream_block();
    tb_becrux_rvb.regs.expect_read(CACHE_UNDERRUNS, 32'hFFFF, 0, "streams: ring underruns");
    tb_becrux_rvb.regs.expect_read(CACHE_LOST_READS, 32'hFFFF, 1, "streams: lost reads");
    tb_becrux_rvb.regs.expect_read(CACHE_LOST_WRITES, 32'hFFFF, 3, "streams: lost writes");
    tb_becrux_rvb.regs.expect_read(CACHE_DROPPED, 32'hFFFF, 8, "streams: dropped words");
    tb_becrux_rvb.regs.expect_read(CACHE_ERRORS, 32'hFFFF, 5, "streams: error responses");
    tb_becrux_rvb.regs.expect_read(16'hF1C6, 32'h71, 0, "streams: line cache status at the end");
    tb_becrux_rvb.regs.expect_read(global_stream_reg(0, STREAM_STATUS), 32'h5, 32'h4,
                                   "streams: stream 0 status");
    for (int g = 1; g < 16; g++)
      if (g < 4 || g >= 8) begin
        tb_becrux_rvb.regs.expect_read(global_stream_reg(g, STREAM_STATUS), 32'h7, 32'h2,
                                       $sformatf("streams: stream %0d status", g));
        tb_becrux_rvb.regs.read(global_stream_reg(g, STREAM_CONTROL), data);
        check(int'(data[9:8]) == (generation_at_enable[g] + 1) % 4 && data[0] === 1'b1,
              $sformatf("streams: stream %0d control %08h after its loss", g, data));
      end

    // write-to-clear
    tb_becrux_rvb.regs.write(global_stream_reg(1, STREAM_STATUS), 32'h2);
    tb_becrux_rvb.regs.expect_read(global_stream_reg(1, STREAM_STATUS), 32'h7, 32'h0,
                                   "streams: stream 1 status after clearing");
    tb_becrux_rvb.regs.write(CACHE_ERRORS, 0);
    tb_becrux_rvb.regs.write(CACHE_DROPPED, 0);
    tb_becrux_rvb.regs.expect_read(CACHE_ERRORS, 32'hFFFF, 0, "streams: error count after a write");
    tb_becrux_rvb.regs.expect_read(CACHE_DROPPED, 32'hFFFF, 0, "streams: dropped count after a write");
  endtask

endmodule
