module tb_tests_taps;
  import bench_pkg::*;

  localparam int STREAM_CONTROL = 0;
  localparam int STREAM_STATUS = 1;
  localparam int STREAM_BASE = 2;
  localparam int STREAM_LENGTH = 3;
  localparam int STREAM_DELAY = 4;
  localparam int STREAM_RINGS = 5;

  localparam int LINE_WORDS = 64;
  localparam int SHORT_FRAME = 160;
  localparam int PROGRAM_ENTRY = 100;

  // the first checked frame, counted from the last enable frame
  localparam int FIRST_CHECK = 56;

  int lanes;
  int period;
  int frame_now;
  longint frame_begin;
  int generation [MAX_LANES][8];
  bit lane_request [MAX_LANES];
  int next_ring [4];
  int ring_bank [MAX_LANES][8];
  int tap_delay [MAX_LANES][8];
  int origin [MAX_LANES][8];
  logic [31:0] ring_setting [MAX_LANES][8];
  int used_streams;
  string run_name;

  function automatic logic [15:0] stream_reg(int lane, int stream, int field);
    return 16'hF000 | 16'(8 * (8 * lane + stream) + field);
  endfunction

  function automatic logic [31:0] stream_base(int lane, int stream);
    return 32'h2000_0000 + 32'h1000 * 32'(8 * lane + stream);
  endfunction

  // Neighbouring streams of a lane are 16 samples apart, so in every frame they read
  // different ring halves, and each half holds another block than the neighbour's.
  task automatic plan_stream_taps();
    used_streams = 8;
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s < 8; s++) begin
        ring_bank[l][s] = s % 4;
        tap_delay[l][s] = (s % 2 == 0) ? 48 : 32;
      end
  endtask

  // the tap sits 2 d slots into its context, which reaches the stream's bank
  function automatic int bank_step(int lane, int stream);
    return ((lane - ring_bank[lane][stream]) % (lanes + 1) + (lanes + 1)) % (lanes + 1);
  endfunction

  // one tap program: 2 (P - 1) idle slots and a tap, each context entering it so that
  // its tap lands on the slot that reaches its read ring
  task automatic load_lane(input int lane);
    instr_t ops [$];
    instr_t op;
    logic [23:0] coef [4];
    int step;

    for (int i = 0; i < 2 * (period / 2 - 1); i++)
      ops.push_back(nop());
    op = nop();
    op.tap_bank = BANK_EXTERNAL;
    op.add_src = ADD_TAP;
    op.acc_dst = 3;
    op.acc_we = 1;
    op.node_acc = 3;
    op.out_en = 1;
    ops.push_back(op);
    tb_becrux_rvb.load_program(lane, PROGRAM_ENTRY, ops);

    coef = '{24'h0, 24'h0, 24'h0, 24'h0};
    for (int k = 0; k < 8; k++) begin
      step = bank_step(lane, k);
      if (k > 0)
        tb_becrux_rvb.context_write(lane, k, FIELD_EXT_BASE, 32'(k));
      tb_becrux_rvb.lane_tests.set_context(lane, k, PROGRAM_ENTRY + 2 * (period / 2 - 1 - step),
                                           2 * step + 1, 0, coef);
    end
  endtask

  // rings are handed out in order within each bank, so no two overlap
  task automatic configure_stream(input int lane, input int stream);
    int read_index;
    int write_bank;
    int write_index;
    read_index = next_ring[ring_bank[lane][stream]]++;
    write_bank = (8 * lane + stream + 1) % 4;
    write_index = next_ring[write_bank]++;
    ring_setting[lane][stream] = {17'b0, 5'(write_index), 2'(write_bank), 1'b0, 5'(read_index),
                                  2'(ring_bank[lane][stream])};
    tb_becrux_rvb.regs.write(stream_reg(lane, stream, STREAM_BASE), stream_base(lane, stream));
    tb_becrux_rvb.regs.write(stream_reg(lane, stream, STREAM_LENGTH), 32'(LINE_WORDS));
    tb_becrux_rvb.regs.write(stream_reg(lane, stream, STREAM_DELAY), 32'(tap_delay[lane][stream]));
    tb_becrux_rvb.regs.write(stream_reg(lane, stream, STREAM_RINGS), ring_setting[lane][stream]);
  endtask

  // Sample k of a lane l stream lies at ring position (F0 + l + k) mod 16 of block
  // ((F0 + l) mod 16 + k) / 16 (specification, section Frame count and DRAM layout),
  // with F0 = N + 1 for a stream enabled or reconfigured in frame N when no pulse ended a
  // frame early.
  function automatic logic [31:0] dram_sample(int lane, int stream, int k);
    int first;
    int position;
    int block;
    logic [31:0] address;
    logic [127:0] word;
    first = origin[lane][stream] + 1 + lane;
    position = (first + k) % 16;
    block = ((first % 16 + k) / 16) % (LINE_WORDS / 4);
    address = stream_base(lane, stream) + 32'(64 * block + 4 * position);
    word = tb_becrux_rvb.axi.peek(address);
    return word[32 * (position % 4) +: 32];
  endfunction

  // An enable lands after the line engine's node mark in a frame in which the node's ring
  // position is in the first word of a write-ring half, so the half counts no word as
  // written. No context writes the nodes, so no half is drained or lost, and the taps
  // play what DRAM holds at their samples' addresses.
  task automatic enable_lane(input int lane);
    logic [31:0] data;
    tb_becrux_rvb.wait_until_cycle(frame_begin + 100);
    for (int s = 0; s < used_streams; s++)
      tb_becrux_rvb.regs.write(stream_reg(lane, s, STREAM_CONTROL), 1);
    for (int s = 0; s < used_streams; s++)
      origin[lane][s] = frame_now;
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    check(int'(data[31:16]) == frame_now % 65536,
          $sformatf("%s: enables of lane %0d ended in frame %0d, not %0d", run_name, lane,
                    data[31:16], frame_now));
    for (int s = 0; s < used_streams; s++) begin
      tb_becrux_rvb.model.enable_stream(lane, s, frame_now, tap_delay[lane][s],
                                        ring_bank[lane][s]);
      for (int k = 1; k < tb_becrux_rvb.model.EXT_SAMPLES; k++)
        tb_becrux_rvb.model.ext_samples[lane][s][k] = dram_sample(lane, s, k);
      tb_becrux_rvb.regs.read(stream_reg(lane, s, STREAM_CONTROL), data);
      generation[lane][s] = int'(data[9:8]);
    end
  endtask

  task automatic request(input bit run);
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.lane_write(l, LANE_CONTROL, {31'b0, run});
      lane_request[l] = run;
    end
  endtask

  function automatic void model_frame(bit is_running);
    for (int l = 0; l < lanes; l++)
      tb_becrux_rvb.model.run_frame(l, frame_now, is_running, lane_request[l]);
  endfunction

  // ends a stopped frame with a pulse, never between the line engine's two marks
  task automatic pulse_now();
    longint pulse;
    pulse = core_cycle + 20;
    if (pulse < frame_begin + SHORT_FRAME)
      pulse = frame_begin + SHORT_FRAME;
    model_frame(0);
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    tb_becrux_rvb.wait_until_cycle(pulse + 4);
    frame_begin = pulse;
    frame_now++;
  endtask

  // a whole running frame, its stop requested early in it
  task automatic run_frame();
    request(1);
    pulse_now();
    tb_becrux_rvb.wait_until_cycle(frame_begin + 300);
    request(0);
    model_frame(1);
    tb_becrux_rvb.wait_until_cycle(frame_begin + FRAME_CYCLES + 4);
    frame_begin += FRAME_CYCLES;
    frame_now++;
  endtask

  // Every external stream is tapped in two frames 16 frames apart, so each stream
  // reads each of its ring halves once, and the outputs are compared with DRAM.
  task automatic stream_taps();
    logic [31:0] data;
    longint pulse;
    bit enabled [MAX_LANES];
    int enabled_lanes;
    int last_enable;
    int first_check;

    tb_becrux_rvb.axi.latency_min = 4;
    tb_becrux_rvb.axi.latency_max = 30;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.aw_ready_percent = 70;
    tb_becrux_rvb.axi.w_ready_percent = 80;
    tb_becrux_rvb.axi.ar_ready_percent = 70;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());
    tb_becrux_rvb.lane_tests.start();
    lanes = tb_becrux_rvb.lanes;
    period = 2 * (lanes + 1);
    run_name = "stream_taps";
    plan_stream_taps();

    for (int b = 0; b < 4; b++)
      next_ring[b] = 0;
    for (int l = 0; l < lanes; l++) begin
      load_lane(l);
      for (int s = 0; s < 8; s++)
        configure_stream(l, s);
      enabled[l] = 0;
      lane_request[l] = 0;
    end

    // the first pulse keeps clear of the free-running frame's boundary
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    while (data[14:0] < 15'd300 || data[14:0] > 15'd23000) begin
      tb_becrux_rvb.wait_core_cycles(800);
      tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    end
    pulse = core_cycle + 40;
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    tb_becrux_rvb.wait_until_cycle(pulse + 4);
    frame_begin = pulse;
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    frame_now = int'(data[31:16]);

    // each lane's streams are enabled in their own frame
    last_enable = 0;
    enabled_lanes = 0;
    while (enabled_lanes < lanes) begin
      for (int l = 0; l < lanes; l++)
        if (!enabled[l] && (frame_now + 1 + l) % 16 == 0) begin
          enable_lane(l);
          enabled[l] = 1;
          enabled_lanes++;
          last_enable = frame_now;
        end
      pulse_now();
    end

    first_check = last_enable + FIRST_CHECK;
    while (frame_now < first_check - 1)
      pulse_now();
    run_frame();
    while (frame_now < first_check + 15)
      pulse_now();
    run_frame();
    tb_becrux_rvb.wait_core_cycles(200);

    frame_number_origin = first_check;
    tb_becrux_rvb.compare_outputs("stream_taps", 0, 16);
    for (int l = 0; l < lanes; l++) begin
      check(!tb_becrux_rvb.model.unsupported[l],
            $sformatf("stream_taps: lane %0d tapped a sample beyond the model", l));
      tb_becrux_rvb.lane_tests.expect_model_flags(l, 8'hFF, "stream_taps");
      for (int s = 0; s < 8; s++) begin
        tb_becrux_rvb.regs.expect_read(stream_reg(l, s, STREAM_STATUS), 32'h7, 32'h0,
                                       $sformatf("stream_taps: lane %0d stream %0d status", l, s));
        tb_becrux_rvb.regs.read(stream_reg(l, s, STREAM_CONTROL), data);
        check(int'(data[9:8]) == generation[l][s] && data[0] === 1'b1,
              $sformatf("stream_taps: lane %0d stream %0d control %08h, generation %0d at enable",
                        l, s, data, generation[l][s]));
      end
    end
    for (int a = 1; a <= 5; a++)
      tb_becrux_rvb.regs.expect_read(16'hF1C0 + 16'(a), 32'hFFFF, 0,
                                     $sformatf("stream_taps: line cache counter %03h",
                                               12'h1C0 + a));
  endtask

  // Contexts 0 to 3 of a lane each read one stream as an interpolated pair at offsets 0
  // and 1. Both slots of a pair fall in one crossbar phase only while the reload keeps
  // step with the lanes' view of the frame, so a phase one cycle off leaves the second
  // read with zero and ext_rd_miss, and the interpolated value differs.
  localparam int PAIR_STREAMS = 4;
  localparam int PAIR_ENTRY = 120;

  task automatic load_pair_lane(input int lane);
    instr_t ops [$];
    instr_t op;
    logic [23:0] coef [4];

    op = nop();
    op.tap_bank = BANK_EXTERNAL;
    op.lfo_sel = 1;
    ops.push_back(op);
    op.lfo_sel = 0;
    op.interp = 1;
    op.add_src = ADD_TAP;
    op.acc_dst = 3;
    op.acc_we = 1;
    op.node_acc = 3;
    op.out_en = 1;
    ops.push_back(op);
    tb_becrux_rvb.load_program(lane, PAIR_ENTRY, ops);

    // depth 1 keeps the LFO offset below one sample, and each pair takes its own fraction
    coef = '{24'h0, 24'h0, 24'h0, 24'h0};
    for (int k = 0; k < PAIR_STREAMS; k++) begin
      if (k > 0)
        tb_becrux_rvb.context_write(lane, k, FIELD_EXT_BASE, 32'(k));
      tb_becrux_rvb.context_write(lane, k, FIELD_LFO0 + 2, 32'd1);
      tb_becrux_rvb.context_write(lane, k, FIELD_LFO0, 32'(16'h0800 + 16'h1400 * k));
      tb_becrux_rvb.lane_tests.set_context(lane, k, PAIR_ENTRY, 2, 0, coef);
    end
  endtask

  // A context's offsets 0 and 1 reach bank LANE, so lanes 0 to 3 take part. The delays
  // and the checked frame put the older sample of each pair in the same block as the
  // newer one, 5 to 11 samples into it.
  task automatic external_pairs();
    logic [31:0] data;
    longint pulse;
    bit enabled [MAX_LANES];
    int pair_lanes;
    int enabled_lanes;
    int last_enable;
    int checked;

    tb_becrux_rvb.axi.latency_min = 4;
    tb_becrux_rvb.axi.latency_max = 30;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.ar_ready_percent = 70;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());
    tb_becrux_rvb.lane_tests.start();
    lanes = tb_becrux_rvb.lanes;
    period = 2 * (lanes + 1);
    pair_lanes = (lanes < 4) ? lanes : 4;
    run_name = "external_pairs";
    used_streams = PAIR_STREAMS;

    for (int b = 0; b < 4; b++)
      next_ring[b] = 0;
    for (int l = 0; l < pair_lanes; l++) begin
      for (int s = 0; s < PAIR_STREAMS; s++) begin
        ring_bank[l][s] = l;
        tap_delay[l][s] = 32 + s;
        configure_stream(l, s);
      end
      load_pair_lane(l);
      enabled[l] = 0;
    end
    for (int l = 0; l < lanes; l++)
      lane_request[l] = 0;

    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    while (data[14:0] < 15'd300 || data[14:0] > 15'd23000) begin
      tb_becrux_rvb.wait_core_cycles(800);
      tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    end
    pulse = core_cycle + 40;
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    tb_becrux_rvb.wait_until_cycle(pulse + 4);
    frame_begin = pulse;
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    frame_now = int'(data[31:16]);

    last_enable = 0;
    enabled_lanes = 0;
    while (enabled_lanes < pair_lanes) begin
      for (int l = 0; l < pair_lanes; l++)
        if (!enabled[l] && (frame_now + 1 + l) % 16 == 0) begin
          enable_lane(l);
          enabled[l] = 1;
          enabled_lanes++;
          last_enable = frame_now;
        end
      pulse_now();
    end

    // sample k - d of a lane l stream then lies 8 + l - s positions into its block
    checked = last_enable + 41;
    while ((checked + 1) % 16 != 8)
      checked++;
    while (frame_now < checked - 1)
      pulse_now();
    run_frame();
    tb_becrux_rvb.wait_core_cycles(200);

    frame_number_origin = checked;
    tb_becrux_rvb.compare_outputs("external_pairs", 0, 0);
    for (int l = 0; l < pair_lanes; l++) begin
      check(!tb_becrux_rvb.model.unsupported[l],
            $sformatf("external_pairs: lane %0d tapped a sample beyond the model", l));
      check(tb_becrux_rvb.model.flags[l][FLAG_EXT_PHASE] == 1'b0,
            $sformatf("external_pairs: the model gives lane %0d a miss", l));
      tb_becrux_rvb.lane_tests.expect_model_flags(l, 8'hFF, "external_pairs");
      for (int s = 0; s < PAIR_STREAMS; s++)
        tb_becrux_rvb.regs.expect_read(stream_reg(l, s, STREAM_STATUS), 32'h7, 32'h0,
                                       $sformatf("external_pairs: lane %0d stream %0d status", l, s));
    end
    for (int a = 1; a <= 5; a++)
      tb_becrux_rvb.regs.expect_read(16'hF1C0 + 16'(a), 32'hFFFF, 0,
                                     $sformatf("external_pairs: line cache counter %03h",
                                               12'h1C0 + a));
  endtask

  // Every stream of lane 0 has its first block read answered with an error response on
  // one beat, OKAY on the others. Each error is counted in 0x1C5, the block is read
  // again, and the stream's status bit 2 is set whichever beat carried the error
  // (specification, Stream table and Line cache counters).
  localparam int ERROR_FRAMES = 90;

  task automatic read_error_beats();
    logic [31:0] data;
    longint pulse;
    int error_beat [8];
    logic [1:0] error_resp [8];
    int reads;
    int refetched;

    tb_becrux_rvb.axi.latency_min = 4;
    tb_becrux_rvb.axi.latency_max = 30;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.ar_ready_percent = 70;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());
    tb_becrux_rvb.lane_tests.start();
    lanes = tb_becrux_rvb.lanes;
    period = 2 * (lanes + 1);
    run_name = "read_error_beats";
    plan_stream_taps();

    // SLVERR on each beat in turn, then DECERR and EXOKAY on two beats each
    error_beat = '{0, 1, 2, 3, 0, 2, 1, 3};
    error_resp = '{2'b10, 2'b10, 2'b10, 2'b10, 2'b11, 2'b11, 2'b01, 2'b01};
    for (int b = 0; b < 4; b++)
      next_ring[b] = 0;
    for (int s = 0; s < 8; s++) begin
      configure_stream(0, s);
      tb_becrux_rvb.axi.beat_errors.push_back('{stream_base(0, s), stream_base(0, s) + 32'h1000,
                                                error_beat[s], error_resp[s]});
    end
    for (int l = 0; l < lanes; l++)
      lane_request[l] = 0;

    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    while (data[14:0] < 15'd300 || data[14:0] > 15'd23000) begin
      tb_becrux_rvb.wait_core_cycles(800);
      tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    end
    pulse = core_cycle + 40;
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    tb_becrux_rvb.wait_until_cycle(pulse + 4);
    frame_begin = pulse;
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    frame_now = int'(data[31:16]);
    while ((frame_now + 1) % 16 != 0)
      pulse_now();
    enable_lane(0);
    pulse_now();

    // stopped frames until every armed error was answered and its block read again
    for (int f = 0; f < ERROR_FRAMES; f++) begin
      refetched = 0;
      if (tb_becrux_rvb.axi.beat_errors.size() == 0)
        foreach (tb_becrux_rvb.axi.beat_error_blocks[b]) begin
          reads = 0;
          foreach (tb_becrux_rvb.axi.read_requests[i])
            if (tb_becrux_rvb.axi.read_requests[i].address == tb_becrux_rvb.axi.beat_error_blocks[b])
              reads++;
          if (reads >= 2)
            refetched++;
        end
      if (refetched == 8)
        break;
      pulse_now();
    end
    tb_becrux_rvb.wait_core_cycles(200);

    check(tb_becrux_rvb.axi.beat_errors.size() == 0,
          $sformatf("read_error_beats: %0d armed errors never answered",
                    tb_becrux_rvb.axi.beat_errors.size()));
    check(refetched == 8, $sformatf("read_error_beats: %0d of 8 failed blocks read again", refetched));
    check(tb_becrux_rvb.axi.error_beats == 8,
          $sformatf("read_error_beats: %0d error beats sent, not 8", tb_becrux_rvb.axi.error_beats));
    tb_becrux_rvb.regs.expect_read(16'hF1C5, 32'hFFFF, 8, "read_error_beats: error responses");
    for (int s = 0; s < 8; s++)
      tb_becrux_rvb.regs.expect_read(stream_reg(0, s, STREAM_STATUS), 32'h4, 32'h4,
                                     $sformatf("read_error_beats: stream %0d status bit 2, %s on beat %0d",
                                               s, (error_resp[s] == 2'b10) ? "SLVERR"
                                               : (error_resp[s] == 2'b11) ? "DECERR" : "EXOKAY",
                                               error_beat[s]));
  endtask

  // Every stream of every lane is tapped by its own context and its delay is written while
  // it runs, in mid-frame (engine frame cycle about 8,500) of a running frame. The changes
  // are -64 and -128 from delays whose taps still lie before the written extent, and +64,
  // -64, +50, -87, +42 and +82 within it. From the write on, a tap plays its own sample
  // k - delay with the new delay, or zero with an underrun counted in the stream's status
  // bit 0 and in 0x1C1, and exactly its own sample from the 32nd frame after the write on
  // (specification, Line cache, Registers; interface specification, Frame count and DRAM
  // layout and Requests that meet). No context writes a node, so the taps play what DRAM
  // holds. The lanes run in the write frame and in frames 1, 4, 16 and 32 after it; the
  // frames between are cut short with sin_frame pulses and run no tap.
  //
  // Then the delay of lane 0's stream 0 alone is written again (116 to 52, -64) in the same
  // way. A write moves only the stream that it names: in the write frame and in frames 1
  // and 4 after it every other stream of every lane plays exactly its own sample and counts
  // no underrun, while stream 0 of lane 0 plays its sample or zero with an underrun. As
  // the taps of those frames come before the line engine's refill could show, the DRAM
  // reads show it instead: from the write on, no other stream reads a block that it has
  // read since the frame 16 frames after the first write (a stream whose delay stays
  // reads each block of its ring once while its tap advances; the ring does not wrap in
  // these frames and no read is answered with an error).
  localparam int DELAY_RUN = 134;
  localparam int DELAY_WRITE_CYCLE = 8500;
  localparam int DELAY_CHECKS = 5;
  localparam int SINGLE_CHECKS = 3;
  localparam int SINGLE_TO = 52;

  int delay_from [8];
  int delay_to [8];
  int delay_checked [DELAY_CHECKS];
  int single_checked [SINGLE_CHECKS];
  logic [15:0] underruns_seen;
  // after the single write, the only stream that may play zero with an underrun
  bit single_phase;

  // a running frame, with the delays written in its middle: every stream's (1), lane 0's
  // stream 0 alone (2) or none (0)
  task automatic delay_frame(input int write_delays);
    request(1);
    pulse_now();
    tb_becrux_rvb.wait_until_cycle(frame_begin + 300);
    request(0);
    model_frame(1);
    if (write_delays == 1) begin
      for (int l = 0; l < lanes; l++)
        for (int s = 0; s < 8; s++)
          tb_becrux_rvb.model.ext_delay[l][s] = delay_to[s];
      tb_becrux_rvb.wait_until_cycle(frame_begin + DELAY_WRITE_CYCLE);
      for (int l = 0; l < lanes; l++)
        for (int s = 0; s < 8; s++)
          tb_becrux_rvb.regs.write(stream_reg(l, s, STREAM_DELAY), 32'(delay_to[s]));
    end else if (write_delays == 2) begin
      tb_becrux_rvb.model.ext_delay[0][0] = SINGLE_TO;
      tb_becrux_rvb.wait_until_cycle(frame_begin + DELAY_WRITE_CYCLE);
      tb_becrux_rvb.regs.write(stream_reg(0, 0, STREAM_DELAY), 32'(SINGLE_TO));
    end
    tb_becrux_rvb.wait_until_cycle(frame_begin + FRAME_CYCLES + 4);
    frame_begin += FRAME_CYCLES;
    frame_now++;
  endtask

  // no stream but lane 0's stream 0 reads a block again in reads[from:] that reads[mark:]
  // already held
  task automatic delay_rereads(input int mark, input int from);
    logic [31:0] address;
    int owner;
    int again;
    again = 0;
    for (int i = from; i < tb_becrux_rvb.axi.read_requests.size(); i++) begin
      address = tb_becrux_rvb.axi.read_requests[i].address;
      owner = int'((address - stream_base(0, 0)) / (stream_base(0, 1) - stream_base(0, 0)));
      if (address < stream_base(0, 0) || owner == 0 || owner >= 8 * lanes
          || address - stream_base(owner / 8, owner % 8) >= 32'(16 * LINE_WORDS))
        continue;
      for (int j = mark; j < i; j++)
        if (tb_becrux_rvb.axi.read_requests[j].address == address) begin
          again++;
          if (again <= 8)
            check(0, $sformatf("delay_writes: lane %0d stream %0d read block %08h again after the write of lane 0 stream 0 alone",
                               owner / 8, owner % 8, address));
          break;
        end
    end
    check(again == 0, $sformatf("delay_writes: %0d blocks read again by streams whose delay stayed", again));
  endtask

  // the taps of the running frame just ended, after frames since the write (-1 before it)
  task automatic delay_check(input int after);
    logic [63:0] got [8];
    logic [63:0] want [8];
    bit got_seen [8];
    bit want_seen [8];
    logic [31:0] data;
    logic [23:0] number;
    int k;
    int flagged;
    bit exact;

    number = 24'(frame_now - 1);
    flagged = 0;
    for (int l = 0; l < lanes; l++) begin
      for (int s = 0; s < 8; s++) begin
        got_seen[s] = 0;
        want_seen[s] = 0;
      end
      foreach (tb_becrux_rvb.sample_out.received[i])
        if (int'(tb_becrux_rvb.sample_out.received[i][39:37]) == l
            && tb_becrux_rvb.sample_out.received[i][63:40] == number) begin
          k = int'(tb_becrux_rvb.sample_out.received[i][35:32]);
          check(k < 8 && !got_seen[k],
                $sformatf("delay_writes: lane %0d gave a second or stray word %016h in frame %0d",
                          l, tb_becrux_rvb.sample_out.received[i], after));
          if (k < 8) begin
            got[k] = tb_becrux_rvb.sample_out.received[i];
            got_seen[k] = 1;
          end
        end
      foreach (tb_becrux_rvb.model.expected[i])
        if (int'(tb_becrux_rvb.model.expected[i][39:37]) == l
            && tb_becrux_rvb.model.expected[i][63:40] == number) begin
          k = int'(tb_becrux_rvb.model.expected[i][35:32]);
          if (k < 8) begin
            want[k] = tb_becrux_rvb.model.expected[i];
            want_seen[k] = 1;
          end
        end
      for (int s = 0; s < 8; s++) begin
        if (single_phase)
          exact = after < 1 || after >= 32 || l != 0 || s != 0;
        else
          exact = after < 1 || after >= 32;
        tb_becrux_rvb.regs.read(stream_reg(l, s, STREAM_STATUS), data);
        check(data[2:1] == 2'b00,
              $sformatf("delay_writes: lane %0d stream %0d status %08h, frame %0d after the write",
                        l, s, data, after));
        if (data[0]) begin
          flagged++;
          tb_becrux_rvb.regs.write(stream_reg(l, s, STREAM_STATUS), 32'h1);
        end
        check(want_seen[s], $sformatf("delay_writes: the model gives lane %0d stream %0d no tap",
                                      l, s));
        check(got_seen[s], $sformatf("delay_writes: lane %0d stream %0d gave no word, frame %0d after the write",
                                     l, s, after));
        if (got_seen[s] && want_seen[s]) begin
          check(!data[0] || got[s][31:0] == 32'h0,
                $sformatf("delay_writes: lane %0d stream %0d counted an underrun but played %08h, frame %0d after the write",
                          l, s, got[s][31:0], after));
          check(got[s] == want[s] || (!exact && data[0] && got[s][31:0] == 32'h0),
                $sformatf("delay_writes: lane %0d stream %0d (%s) played %08h, its sample is %08h, underrun %0d, frame %0d after the write",
                          l, s, !single_phase ? $sformatf("delay %0d to %0d", delay_from[s], delay_to[s])
                          : (l == 0 && s == 0) ? $sformatf("delay %0d to %0d alone", delay_to[s], SINGLE_TO)
                          : "not written, lane 0 stream 0 moved",
                          got[s][31:0], want[s][31:0], data[0], after));
        end
        check(!exact || !data[0],
              $sformatf("delay_writes: lane %0d stream %0d counted an underrun in frame %0d after the %s",
                        l, s, after, single_phase ? "write of lane 0 stream 0 alone" : "write"));
      end
    end
    tb_becrux_rvb.regs.read(16'hF1C1, data);
    check(data[15:0] == underruns_seen + 16'(flagged),
          $sformatf("delay_writes: 0x1C1 reads %0d, the stream status bits give %0d, frame %0d after the write",
                    data[15:0], underruns_seen + 16'(flagged), after));
    underruns_seen = data[15:0];
  endtask

  task automatic delay_writes();
    logic [31:0] data;
    longint pulse;
    bit enabled [MAX_LANES];
    int enabled_lanes;
    int last_enable;
    int write_frame;
    int reads_mark;
    int reads_single;

    tb_becrux_rvb.axi.latency_min = 4;
    tb_becrux_rvb.axi.latency_max = 30;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.ar_ready_percent = 70;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());
    tb_becrux_rvb.lane_tests.start();
    lanes = tb_becrux_rvb.lanes;
    period = 2 * (lanes + 1);
    run_name = "delay_writes";
    plan_stream_taps();
    delay_from = '{180, 34, 160, 35, 101, 125, 33, 35};
    delay_to = '{116, 98, 32, 85, 37, 38, 75, 117};
    delay_checked = '{0, 1, 4, 16, 32};
    single_checked = '{0, 1, 4};
    underruns_seen = 0;
    single_phase = 0;

    for (int b = 0; b < 4; b++)
      next_ring[b] = 0;
    for (int l = 0; l < lanes; l++) begin
      for (int s = 0; s < 8; s++)
        tap_delay[l][s] = delay_from[s];
      load_lane(l);
      for (int s = 0; s < 8; s++)
        configure_stream(l, s);
      enabled[l] = 0;
      lane_request[l] = 0;
    end

    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    while (data[14:0] < 15'd300 || data[14:0] > 15'd23000) begin
      tb_becrux_rvb.wait_core_cycles(800);
      tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    end
    pulse = core_cycle + 40;
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    tb_becrux_rvb.wait_until_cycle(pulse + 4);
    frame_begin = pulse;
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    frame_now = int'(data[31:16]);

    last_enable = 0;
    enabled_lanes = 0;
    while (enabled_lanes < lanes) begin
      for (int l = 0; l < lanes; l++)
        if (!enabled[l] && (frame_now + 1 + l) % 16 == 0) begin
          enable_lane(l);
          enabled[l] = 1;
          enabled_lanes++;
          last_enable = frame_now;
        end
      pulse_now();
    end

    // the write frame and the checked frames run, the others are cut short
    write_frame = last_enable + DELAY_RUN;
    for (int c = 0; c < DELAY_CHECKS; c++) begin
      while (frame_now < write_frame + delay_checked[c] - 1)
        pulse_now();
      if (delay_checked[c] == 16)
        reads_mark = tb_becrux_rvb.axi.read_requests.size();
      delay_frame((c == 0) ? 1 : 0);
      delay_check(delay_checked[c]);
    end

    // lane 0's stream 0 alone is written again; the others must not move
    single_phase = 1;
    write_frame = frame_now + 1;
    reads_single = tb_becrux_rvb.axi.read_requests.size();
    for (int c = 0; c < SINGLE_CHECKS; c++) begin
      while (frame_now < write_frame + single_checked[c] - 1)
        pulse_now();
      delay_frame((c == 0) ? 2 : 0);
      delay_check(single_checked[c]);
    end
    tb_becrux_rvb.wait_core_cycles(200);
    delay_rereads(reads_mark, reads_single);

    for (int l = 0; l < lanes; l++) begin
      check(!tb_becrux_rvb.model.unsupported[l],
            $sformatf("delay_writes: lane %0d tapped a sample beyond the model", l));
      check(tb_becrux_rvb.model.flags[l][FLAG_EXT_PHASE] == 1'b0,
            $sformatf("delay_writes: the model gives lane %0d a miss", l));
      tb_becrux_rvb.lane_tests.expect_flags(l, 8'h20, 8'h00, "delay_writes");
      for (int s = 0; s < 8; s++) begin
        tb_becrux_rvb.regs.read(stream_reg(l, s, STREAM_CONTROL), data);
        check(int'(data[9:8]) == generation[l][s] && data[0] === 1'b1,
              $sformatf("delay_writes: lane %0d stream %0d control %08h, generation %0d at enable",
                        l, s, data, generation[l][s]));
        tb_becrux_rvb.regs.expect_read(stream_reg(l, s, STREAM_DELAY), 32'h3FFFF,
                                       (l == 0 && s == 0) ? 32'(SINGLE_TO) : 32'(delay_to[s]),
                                       $sformatf("delay_writes: lane %0d stream %0d delay", l, s));
      end
    end
    for (int a = 2; a <= 5; a++)
      tb_becrux_rvb.regs.expect_read(16'hF1C0 + 16'(a), 32'hFFFF, 0,
                                     $sformatf("delay_writes: line cache counter %03h",
                                               12'h1C0 + a));
  endtask

  // A write to a stream's control, base, length or ring register, each with the value it
  // already holds, lands in the cycle in which the line engine takes the last R beat of a
  // fill of that stream. The slave sends a fill's first three beats at once and keeps the
  // last one back until an offset from the rise of reg_req, swept over successive clk_axi
  // cycles across the register port's crossing, so that some trials meet in one clk_core
  // cycle. The fill's data is thrown away, its half becomes empty when the last beat
  // arrives and the extent restarts (interface specification, Requests that meet), so
  // from the delay on after the last trial every tap plays its own sample k - delay with
  // no underrun. No context writes a node, so the taps play what DRAM holds. A write must
  // land in a frame that puts sample 0 in the first word of its write-ring half, because a
  // reconfiguration marks the words before it as written and a half with marked words and
  // no node would be lost. With delays of 32 to 34 every fill comes in such a frame.
  localparam int FILL_TRIALS = 32;
  localparam int FILL_FRAMES = 240;
  localparam int TRIAL_EARLIEST = 40;
  localparam int RELEASE_LOW = -6;
  localparam int RELEASE_SPAN = 15;
  localparam int FILL_CHECKS = 4;

  int fill_checked [FILL_CHECKS];
  int fill_trials;
  int fill_skipped;
  int fill_in_window;
  int kind_trials [4];
  int reconfigured [MAX_LANES][8];
  int last_trial_frame;
  logic [15:0] fill_underruns;

  // the trial on the fill whose last beat the slave holds
  task automatic fill_trial();
    int owner;
    int lane;
    int stream;
    int kind;
    int offset;
    logic [15:0] address;
    logic [31:0] value;
    realtime request_time;
    realtime ack_time;
    int released;

    released = tb_becrux_rvb.axi.releases;
    owner = int'((tb_becrux_rvb.axi.held_address - stream_base(0, 0)) / 32'h1000);
    lane = owner / 8;
    stream = owner % 8;
    tb_becrux_rvb.wait_until_cycle(frame_begin + TRIAL_EARLIEST);
    if (fill_trials >= FILL_TRIALS || (frame_now + 1 + lane) % 16 >= 4) begin
      fill_skipped++;
      tb_becrux_rvb.axi.release_cycle = 0;
      while (tb_becrux_rvb.axi.releases == released)
        @(posedge tb_becrux_rvb.clk_core);
      return;
    end

    kind = fill_trials % 4;
    offset = RELEASE_LOW + fill_trials % RELEASE_SPAN;
    case (kind)
      0: begin
        address = stream_reg(lane, stream, STREAM_CONTROL);
        value = 32'h1;
      end
      1: begin
        address = stream_reg(lane, stream, STREAM_BASE);
        value = stream_base(lane, stream);
      end
      2: begin
        address = stream_reg(lane, stream, STREAM_LENGTH);
        value = 32'(LINE_WORDS);
      end
      default: begin
        address = stream_reg(lane, stream, STREAM_RINGS);
        value = ring_setting[lane][stream];
      end
    endcase

    // reg_req rises at the third clk_reg edge from here
    @(posedge tb_becrux_rvb.clk_reg);
    tb_becrux_rvb.axi.release_cycle = tb_becrux_rvb.axi.axi_cycle
        + longint'(3.0 * tb_becrux_rvb.reg_period / tb_becrux_rvb.axi_period) + longint'(offset);
    repeat (2) @(posedge tb_becrux_rvb.clk_reg);
    fork
      begin
        @(posedge tb_becrux_rvb.reg_req);
        request_time = $realtime;
        @(posedge tb_becrux_rvb.reg_ack);
        ack_time = $realtime;
      end
      tb_becrux_rvb.regs.write(address, value);
    join

    // the next fill may already be held when this one ends
    while (tb_becrux_rvb.axi.releases == released)
      @(posedge tb_becrux_rvb.clk_core);

    // the write lands between the rise of reg_req and that of reg_ack
    if (tb_becrux_rvb.axi.release_time > request_time && tb_becrux_rvb.axi.release_time < ack_time)
      fill_in_window++;

    tb_becrux_rvb.model.restart_stream(lane, stream, frame_now);
    origin[lane][stream] = frame_now;
    for (int k = 1; k < tb_becrux_rvb.model.EXT_SAMPLES; k++)
      tb_becrux_rvb.model.ext_samples[lane][stream][k] = dram_sample(lane, stream, k);
    reconfigured[lane][stream]++;
    kind_trials[kind]++;
    fill_trials++;
    last_trial_frame = frame_now;
  endtask

  // the taps of the running frame just ended, which must all be exact
  task automatic fill_check(input int after);
    logic [63:0] got [8];
    logic [63:0] want [8];
    bit got_seen [8];
    bit want_seen [8];
    logic [31:0] data;
    logic [23:0] number;
    int k;
    int flagged;

    number = 24'(frame_now - 1);
    flagged = 0;
    for (int l = 0; l < lanes; l++) begin
      for (int s = 0; s < 8; s++) begin
        got_seen[s] = 0;
        want_seen[s] = 0;
      end
      foreach (tb_becrux_rvb.sample_out.received[i])
        if (int'(tb_becrux_rvb.sample_out.received[i][39:37]) == l
            && tb_becrux_rvb.sample_out.received[i][63:40] == number) begin
          k = int'(tb_becrux_rvb.sample_out.received[i][35:32]);
          check(k < 8 && !got_seen[k],
                $sformatf("fill_end_writes: lane %0d gave a second or stray word %016h, frame %0d after the last trial",
                          l, tb_becrux_rvb.sample_out.received[i], after));
          if (k < 8) begin
            got[k] = tb_becrux_rvb.sample_out.received[i];
            got_seen[k] = 1;
          end
        end
      foreach (tb_becrux_rvb.model.expected[i])
        if (int'(tb_becrux_rvb.model.expected[i][39:37]) == l
            && tb_becrux_rvb.model.expected[i][63:40] == number) begin
          k = int'(tb_becrux_rvb.model.expected[i][35:32]);
          if (k < 8) begin
            want[k] = tb_becrux_rvb.model.expected[i];
            want_seen[k] = 1;
          end
        end
      for (int s = 0; s < 8; s++) begin
        tb_becrux_rvb.regs.read(stream_reg(l, s, STREAM_STATUS), data);
        if (data[0]) begin
          flagged++;
          tb_becrux_rvb.regs.write(stream_reg(l, s, STREAM_STATUS), 32'h1);
        end
        check(data[2:0] == 3'b000,
              $sformatf("fill_end_writes: stream %0d (lane %0d stream %0d) status %08h, frame %0d after the last trial",
                        8 * l + s, l, s, data, after));
        check(want_seen[s], $sformatf("fill_end_writes: the model gives lane %0d stream %0d no tap",
                                      l, s));
        check(got_seen[s], $sformatf("fill_end_writes: lane %0d stream %0d gave no word, frame %0d after the last trial",
                                     l, s, after));
        if (got_seen[s] && want_seen[s])
          check(got[s] == want[s],
                $sformatf("fill_end_writes: stream %0d (lane %0d stream %0d, %0d reconfiguring writes, the last in frame %0d) played %08h, its sample %0d is %08h, underrun %0d, frame %0d after the last trial",
                          8 * l + s, l, s, reconfigured[l][s], origin[l][s], got[s][31:0],
                          int'(number) - origin[l][s] - tap_delay[l][s], want[s][31:0], data[0],
                          after));
      end
    end
    tb_becrux_rvb.regs.read(16'hF1C1, data);
    check(data[15:0] == fill_underruns + 16'(flagged),
          $sformatf("fill_end_writes: 0x1C1 reads %0d, the stream status bits give %0d, frame %0d after the last trial",
                    data[15:0], fill_underruns + 16'(flagged), after));
    fill_underruns = data[15:0];
  endtask

  task automatic fill_end_writes();
    logic [31:0] data;
    longint pulse;
    bit enabled [MAX_LANES];
    int enabled_lanes;
    int trial_frame;

    tb_becrux_rvb.axi.latency_min = 1;
    tb_becrux_rvb.axi.latency_max = 3;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.ar_ready_percent = 100;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());
    tb_becrux_rvb.lane_tests.start();
    lanes = tb_becrux_rvb.lanes;
    period = 2 * (lanes + 1);
    run_name = "fill_end_writes";
    plan_stream_taps();
    fill_checked = '{36, 44, 52, 60};
    fill_trials = 0;
    fill_skipped = 0;
    fill_in_window = 0;
    fill_underruns = 0;
    last_trial_frame = 0;
    for (int i = 0; i < 4; i++)
      kind_trials[i] = 0;

    for (int b = 0; b < 4; b++)
      next_ring[b] = 0;
    for (int l = 0; l < lanes; l++) begin
      for (int s = 0; s < 8; s++) begin
        tap_delay[l][s] = 32 + (l + s) % 3;
        reconfigured[l][s] = 0;
      end
      load_lane(l);
      for (int s = 0; s < 8; s++)
        configure_stream(l, s);
      enabled[l] = 0;
      lane_request[l] = 0;
    end

    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    while (data[14:0] < 15'd300 || data[14:0] > 15'd23000) begin
      tb_becrux_rvb.wait_core_cycles(800);
      tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    end
    pulse = core_cycle + 40;
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    tb_becrux_rvb.wait_until_cycle(pulse + 4);
    frame_begin = pulse;
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    frame_now = int'(data[31:16]);

    enabled_lanes = 0;
    while (enabled_lanes < lanes) begin
      for (int l = 0; l < lanes; l++)
        if (!enabled[l] && (frame_now + 1 + l) % 16 == 0) begin
          enable_lane(l);
          enabled[l] = 1;
          enabled_lanes++;
        end
      pulse_now();
    end

    // trials in stopped frames, long enough for the sweep's read-aheads
    trial_frame = 200 * lanes;
    tb_becrux_rvb.axi.hold_low = stream_base(0, 0);
    tb_becrux_rvb.axi.hold_high = stream_base(lanes - 1, 7) + 32'h1000;
    tb_becrux_rvb.axi.hold_last = 1;
    for (int f = 0; f < FILL_FRAMES && fill_trials < FILL_TRIALS; f++) begin
      while (core_cycle < frame_begin + trial_frame || tb_becrux_rvb.axi.holding) begin
        if (tb_becrux_rvb.axi.last_held) begin
          tb_becrux_rvb.axi.hold_last = 1;
          fill_trial();
        end else
          @(posedge tb_becrux_rvb.clk_core);
      end
      pulse_now();
    end
    tb_becrux_rvb.axi.hold_last = 0;
    tb_becrux_rvb.axi.release_cycle = 0;
    while (tb_becrux_rvb.axi.holding) begin
      tb_becrux_rvb.axi.release_cycle = 0;
      @(posedge tb_becrux_rvb.clk_core);
    end

    // lanes run in the checked frames only
    for (int c = 0; c < FILL_CHECKS; c++) begin
      while (frame_now < last_trial_frame + fill_checked[c] - 1)
        pulse_now();
      run_frame();
      fill_check(fill_checked[c]);
    end
    tb_becrux_rvb.wait_core_cycles(200);

    $display("fill_end_writes: %0d trials (control %0d, base %0d, length %0d, rings %0d), %0d with the last beat inside the write's crossing, %0d fills let go",
             fill_trials, kind_trials[0], kind_trials[1], kind_trials[2], kind_trials[3],
             fill_in_window, fill_skipped);
    check(fill_trials == FILL_TRIALS,
          $sformatf("fill_end_writes: %0d trials in %0d frames, not %0d", fill_trials, FILL_FRAMES,
                    FILL_TRIALS));
    check(fill_in_window >= FILL_TRIALS / 2,
          $sformatf("fill_end_writes: %0d of %0d trials handed over the last beat between the rise of reg_req and that of reg_ack",
                    fill_in_window, fill_trials));
    for (int l = 0; l < lanes; l++) begin
      check(!tb_becrux_rvb.model.unsupported[l],
            $sformatf("fill_end_writes: lane %0d tapped a sample beyond the model", l));
      check(tb_becrux_rvb.model.flags[l][FLAG_EXT_PHASE] == 1'b0,
            $sformatf("fill_end_writes: the model gives lane %0d a miss", l));
      tb_becrux_rvb.lane_tests.expect_flags(l, 8'h20, 8'h00, "fill_end_writes");
      for (int s = 0; s < 8; s++) begin
        tb_becrux_rvb.regs.read(stream_reg(l, s, STREAM_CONTROL), data);
        check(int'(data[9:8]) == (generation[l][s] + reconfigured[l][s]) % 4 && data[0] === 1'b1,
              $sformatf("fill_end_writes: lane %0d stream %0d control %08h, generation %0d at enable and %0d reconfiguring writes",
                        l, s, data, generation[l][s], reconfigured[l][s]));
      end
    end
    for (int a = 2; a <= 5; a++)
      tb_becrux_rvb.regs.expect_read(16'hF1C0 + 16'(a), 32'hFFFF, 0,
                                     $sformatf("fill_end_writes: line cache counter %03h",
                                               12'h1C0 + a));
  endtask

endmodule
