module tb_tests_reset;
  import bench_pkg::*;

  bit traffic_on = 0;
  int lanes;

  // identification reads until stopped; a read ended by a register reset is repeated
  task automatic register_traffic();
    logic [31:0] data;
    bit done;
    while (traffic_on) begin
      tb_becrux_rvb.regs.access(0, GLOBAL_ID, 0, data, done);
      if (done)
        check(data[31:16] === ID_SIGNATURE,
              $sformatf("identification read in traffic gave %08h", data));
      repeat (random_below(3)) @(posedge tb_becrux_rvb.clk_reg);
    end
  endtask

  // each context negates its channel 0 input, writes it to a line and outputs it,
  // then outputs the line one frame later
  task automatic load_echo(input int contexts);
    instr_t ops [$];
    instr_t op;
    logic [23:0] coef [4];
    op = nop();
    op.mul_src = MUL_INPUT;
    op.add_src = ADD_ZERO;
    op.acc_dst = 0;
    op.acc_we = 1;
    op.node_acc = 0;
    op.node_bank = 0;
    op.out_en = 1;
    ops.push_back(op);
    op = nop();
    op.tap_bank = 0;
    op.tap_offset = 1;
    op.mul_src = MUL_TAP;
    op.add_src = ADD_ZERO;
    op.acc_dst = 1;
    op.acc_we = 1;
    op.node_acc = 1;
    op.out_en = 1;
    op.out_chan = 1;
    ops.push_back(op);
    coef = '{COEF_MINUS_ONE, 24'h0, 24'h0, 24'h0};
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.load_program(l, 40, ops);
      for (int k = 0; k < contexts; k++)
        tb_becrux_rvb.lane_tests.set_context(l, k, 40, 2, 16 * k, coef);
    end
  endtask

  task automatic plan_echo_inputs(input int first, input int last, input int contexts,
                                  input int base);
    for (int f = first; f <= last; f++)
      for (int k = 0; k < contexts; k++)
        for (int l = 0; l < lanes; l++)
          tb_becrux_rvb.lane_tests.plan_input(f, base + 1500 * k + 37 * l, l, k, 0,
                                              tb_becrux_rvb.lane_tests.random_sample(32));
  endtask

  task automatic expect_dropped(input int lane, input int count, input string what);
    tb_becrux_rvb.regs.expect_read(lane_reg(lane, LANE_DROPPED), 32'hFFFF, 32'(count),
                                   $sformatf("%s: lane %0d dropped words", what, lane));
  endtask

  task automatic resets_alone();
    logic [31:0] data;
    bit done;
    longint word_cycle;
    longint release_cycle;
    int accepted_before;
    int frames;

    tb_becrux_rvb.lane_tests.start();
    lanes = tb_becrux_rvb.lanes;
    frames = 2;

    // three contexts give six words a frame, which leaves the FIFO pointers off zero at
    // the core reset
    load_echo(3);
    tb_becrux_rvb.align_frames();
    tb_becrux_rvb.shorten_frame_zero(300);
    plan_echo_inputs(1, frames, 3, 500);
    tb_becrux_rvb.lane_tests.schedule_inputs();
    for (int l = 0; l < lanes; l++)
      tb_becrux_rvb.lane_tests.set_running(l, 1, 1);

    // output words of the frame after the last compared one stall in the FIFOs
    tb_becrux_rvb.sample_out.hold_from = frame_start_cycle(frames + 1);
    tb_becrux_rvb.sample_out.hold_to = frame_start_cycle(frames + 1) + 2000;

    traffic_on = 1;
    fork
      register_traffic();
    join_none

    for (int f = 1; f <= frames; f++) begin
      tb_becrux_rvb.wait_frame(f, 12000);
      tb_becrux_rvb.lane_tests.model_frame(f);

      // register reset alone while a read is in flight, then a read at once, and
      // an AXI reset alone
      if (f == 1) begin
        wait (tb_becrux_rvb.reg_req === 1'b1);
        repeat (3) @(posedge tb_becrux_rvb.clk_reg);
        #0.4;
        tb_becrux_rvb.reg_reset(tb_becrux_rvb.reg_reset_ns);
        tb_becrux_rvb.regs.expect_read(context_reg(0, 0, FIELD_ENTRY), 32'h1FF, 40,
                                       "reset_alone: read after the register reset");
        tb_becrux_rvb.wait_core_cycles(500);
        #0.3;
        tb_becrux_rvb.axi_reset(tb_becrux_rvb.axi_reset_ns);
        tb_becrux_rvb.regs.expect_read(context_reg(1, 2, FIELD_BASE), 32'h7FF, 32,
                                       "reset_alone: read after the AXI reset");
      end
    end
    traffic_on = 0;
    tb_becrux_rvb.wait_frame(frames + 1, 100);
    tb_becrux_rvb.compare_outputs("reset_alone: lanes through register and AXI resets", 1,
                                  frames);

    // core reset with a stream word, an output word and a register read in flight
    word_cycle = frame_start_cycle(frames + 1) + 600;
    tb_becrux_rvb.sample_in.schedule(word_cycle, {24'b0, 3'd0, 1'b0, 4'd0, 32'h1234_5678});
    tb_becrux_rvb.wait_until_cycle(word_cycle - 20);
    fork
      begin
        tb_becrux_rvb.regs.access(0, GLOBAL_ID, 0, data, done);
        check(done && data[31:16] === ID_SIGNATURE && int'(data[3:0]) == lanes,
              $sformatf("reset_alone: read held over the core reset gave %08h", data));
      end
      begin
        tb_becrux_rvb.wait_until_cycle(word_cycle - 1);
        #0.2;
        check(tb_becrux_rvb.sin_valid === 1'b1, "reset_alone: no stream word in flight");
        check(tb_becrux_rvb.sout_valid === 1'b1, "reset_alone: no output word in flight");
        check(tb_becrux_rvb.reg_req === 1'b1, "reset_alone: no register access in flight");
        accepted_before = tb_becrux_rvb.sample_in.accepted;
        tb_becrux_rvb.core_reset(tb_becrux_rvb.core_reset_ns);
        release_cycle = core_cycle;
      end
    join
    check(tb_becrux_rvb.sample_in.accepted == accepted_before + 1,
          "reset_alone: stream word in flight not taken once after the core reset");

    // the frame counter starts again at frame 0
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    check(data[31:16] === 16'd0 && longint'(data[14:0]) <= core_cycle - release_cycle,
          $sformatf("reset_alone: frame counter reads %08h %0d cycles after the core reset",
                    data, core_cycle - release_cycle));
    tb_becrux_rvb.wait_clear_done();
    expect_dropped(0, 1, "reset_alone: word held over the core reset");

    // core reset alone, then a register write and a stream word in the first cycle after
    #0.3;
    tb_becrux_rvb.core_reset(tb_becrux_rvb.core_reset_ns);
    tb_becrux_rvb.sample_in.schedule(core_cycle + 1, {24'b0, 3'd1, 1'b1, 4'd3, 32'h0BAD_F00D});
    tb_becrux_rvb.regs.write(context_reg(1, 5, FIELD_COEF), 32'h00ABCDEF);
    tb_becrux_rvb.regs.expect_read(context_reg(1, 5, FIELD_COEF), 32'hFF_FFFF, 32'h00ABCDEF,
                                   "reset_alone: write in the first cycle after the core reset");
    tb_becrux_rvb.wait_clear_done();
    expect_dropped(1, 1, "reset_alone: word in the first cycle after the core reset");
    expect_dropped(0, 0, "reset_alone: counter after the core reset");

    check(tb_becrux_rvb.axi.ar_count == 0 && tb_becrux_rvb.axi.aw_count == 0,
          "reset_alone: AXI transfers with no external stream enabled");
    first_frame_after_reset();
  endtask

  // the microcode is kept, and the output FIFOs start empty whatever they held or had
  // passed before the reset
  task automatic first_frame_after_reset();
    logic [23:0] coef [4];
    coef = '{COEF_MINUS_ONE, 24'h0, 24'h0, 24'h0};
    tb_becrux_rvb.model.reset_all(lanes);
    tb_becrux_rvb.sample_out.clear();
    tb_becrux_rvb.lane_tests.clear_plan();
    for (int l = 0; l < lanes; l++)
      tb_becrux_rvb.lane_tests.set_context(l, 0, 40, 2, 0, coef);
    tb_becrux_rvb.align_frames();
    tb_becrux_rvb.shorten_frame_zero(300);
    for (int l = 0; l < lanes; l++)
      tb_becrux_rvb.lane_tests.set_running(l, 1, 1);
    tb_becrux_rvb.wait_frame(1, 400);
    tb_becrux_rvb.lane_tests.model_frame(1);
    tb_becrux_rvb.compare_outputs("reset_alone: first frame after the core resets", 1, 1);
  endtask

  // the core leaves reset on the second clk_core edge after the pin rises, and sees
  // reg_req only through the request level, one clk_reg edge later, and a two-flop
  // synchronizer; the outcome is open while those steps straddle the release
  function automatic int write_outcome(realtime request_fell, realtime pin_rose);
    realtime seen_low;
    seen_low = request_fell + tb_becrux_rvb.reg_period + 3.0 * tb_becrux_rvb.core_period;
    if (seen_low < pin_rose + tb_becrux_rvb.core_period)
      return 0;
    if (request_fell > pin_rose + 2.0 * tb_becrux_rvb.core_period + tb_becrux_rvb.reg_period)
      return 1;
    return 2;
  endfunction

  task automatic reset_each_cycle();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    bit done;
    int span;
    int outcome;
    realtime released;
    int outcomes [3];

    tb_becrux_rvb.reset_and_clear();
    lanes = tb_becrux_rvb.lanes;
    span = int'(20.0 * tb_becrux_rvb.reg_period / tb_becrux_rvb.core_period);

    // a core reset in each clk_core cycle of a register read
    for (int k = 0; k < span; k++) begin
      fork
        tb_becrux_rvb.regs.access(0, GLOBAL_ID, 0, data, done);
        begin
          wait (tb_becrux_rvb.reg_req === 1'b1);
          tb_becrux_rvb.wait_core_cycles(k);
          #0.1;
          tb_becrux_rvb.core_reset(tb_becrux_rvb.core_reset_ns);
        end
      join
      check(done && data[31:16] === ID_SIGNATURE && int'(data[3:0]) == lanes,
            $sformatf("reset_cycles: read with a core reset %0d cycles in gave %08h", k, data));
      tb_becrux_rvb.wait_core_cycles(random_below(5));
    end

    // a core reset in each clk_core cycle of a register write
    outcomes = '{0, 0, 0};
    for (int k = 0; k < span; k++) begin
      value = random32();
      value = {8'b0, value[23:1], 1'b1};
      fork
        tb_becrux_rvb.regs.access(1, context_reg(0, 3, FIELD_COEF + 2), value, data, done);
        begin
          wait (tb_becrux_rvb.reg_req === 1'b1);
          tb_becrux_rvb.wait_core_cycles(k);
          #0.1;
          tb_becrux_rvb.core_reset(tb_becrux_rvb.core_reset_ns);
          released = $realtime;
        end
      join
      check(done, $sformatf("reset_cycles: write with a core reset %0d cycles in not finished", k));
      outcome = write_outcome(tb_becrux_rvb.regs.request_fell, released);
      outcomes[outcome]++;
      tb_becrux_rvb.regs.read(context_reg(0, 3, FIELD_COEF + 2), data);
      if (outcome == 0)
        check(data === 0,
              $sformatf("reset_cycles: write done before a core reset %0d cycles in survived as %08h",
                        k, data));
      else if (outcome == 1)
        check(data === value,
              $sformatf("reset_cycles: write held over a core reset %0d cycles in reads %08h, not %08h",
                        k, data, value));
      else
        check(data === 0 || data === value,
              $sformatf("reset_cycles: write near the end of a core reset %0d cycles in reads %08h",
                        k, data));
    end

    note($sformatf("reset_cycles: %0d writes cleared, %0d held over the reset, %0d open",
                   outcomes[0], outcomes[1], outcomes[2]));
    check(outcomes[0] > 0 && outcomes[1] > 0, "reset_cycles: the write sweep misses one outcome");

    // a register reset in each clk_reg cycle of a read and of a write
    tb_becrux_rvb.regs.write(context_reg(1, 7, FIELD_BASE), 32'h5A5);
    previous = 32'h2AB;
    tb_becrux_rvb.regs.write(context_reg(1, 6, FIELD_BASE), previous);
    for (int k = 0; k < 20; k++) begin
      fork
        tb_becrux_rvb.regs.access(0, GLOBAL_ID, 0, data, done);
        begin
          wait (tb_becrux_rvb.reg_req === 1'b1);
          repeat (k) @(posedge tb_becrux_rvb.clk_reg);
          #0.7;
          tb_becrux_rvb.reg_reset(tb_becrux_rvb.reg_reset_ns);
        end
      join
      if (done)
        check(data[31:16] === ID_SIGNATURE,
              $sformatf("reset_cycles: read finished over a register reset gave %08h", data));
      // a new access after the reset gets its own data, never the discarded read's
      tb_becrux_rvb.regs.expect_read(context_reg(1, 7, FIELD_BASE), 32'h7FF, 32'h5A5,
                                     $sformatf("reset_cycles: read after a register reset %0d cycles in", k));

      value = random32();
      value = {21'b0, value[10:0]};
      fork
        tb_becrux_rvb.regs.access(1, context_reg(1, 6, FIELD_BASE), value, data, done);
        begin
          wait (tb_becrux_rvb.reg_req === 1'b1);
          repeat (k) @(posedge tb_becrux_rvb.clk_reg);
          #0.7;
          tb_becrux_rvb.reg_reset(tb_becrux_rvb.reg_reset_ns);
        end
      join
      tb_becrux_rvb.regs.read(context_reg(1, 6, FIELD_BASE), data);
      if (done)
        check(data[10:0] === value[10:0],
              $sformatf("reset_cycles: write finished over a register reset %0d cycles in reads %08h",
                        k, data));
      else
        check(data[10:0] === value[10:0] || data[10:0] === previous[10:0],
              $sformatf("reset_cycles: write cut by a register reset %0d cycles in left %08h", k,
                        data));
      tb_becrux_rvb.regs.write(context_reg(1, 6, FIELD_BASE), value);
      tb_becrux_rvb.regs.expect_read(context_reg(1, 6, FIELD_BASE), 32'h7FF, value,
                                     "reset_cycles: write repeated after a register reset");
      previous = value;
    end
    check(tb_becrux_rvb.axi.ar_count == 0 && tb_becrux_rvb.axi.aw_count == 0,
          "reset_cycles: AXI transfers with no external stream enabled");
    test_mode_resets();
  endtask

  // In test mode each domain's reset follows its pin without the synchronizer, so a
  // register read completes with the pins high, and sin_ready and reg_ack follow
  // their pins at once. test_mode changes only while every pin is high.
  task automatic test_mode_resets();
    logic [31:0] data;
    tb_becrux_rvb.sample_in.checking = 0;
    tb_becrux_rvb.test_mode = 1;
    tb_becrux_rvb.wait_core_cycles(10);
    tb_becrux_rvb.regs.expect_read(GLOBAL_ID, 32'hFFFF_0000, {ID_SIGNATURE, 16'h0},
                                   "test mode: identification read");
    tb_becrux_rvb.rst_core_n = 0;
    #0.01;
    check(tb_becrux_rvb.sin_ready === 1'b0, "test mode: sin_ready high with rst_core_n low");
    #(tb_becrux_rvb.core_reset_ns);
    tb_becrux_rvb.rst_core_n = 1;
    #0.01;
    check(tb_becrux_rvb.sin_ready === 1'b1, "test mode: sin_ready low at once after rst_core_n rose");
    tb_becrux_rvb.reg_reset(tb_becrux_rvb.reg_reset_ns);
    tb_becrux_rvb.regs.expect_read(GLOBAL_ID, 32'hFFFF_0000, {ID_SIGNATURE, 16'h0},
                                   "test mode: read after a register reset");
    tb_becrux_rvb.wait_core_cycles(10);
    tb_becrux_rvb.test_mode = 0;
    tb_becrux_rvb.reset_and_clear();
  endtask

  // one context reads every word of every bank into accumulator 0 and outputs the sum
  task automatic scan_memories();
    instr_t ops [$];
    instr_t op;
    logic [23:0] coef [4];
    for (int b = 0; b < LOCAL_BANKS; b++)
      for (int q = 0; q < 8; q++) begin
        op = nop();
        op.tap_bank = 3'(b);
        op.tap_offset = 11'(256 * q);
        op.stride = 1;
        op.loop_begin = 1;
        op.loop_end = 1;
        op.loop_count = 255;
        op.mul_src = MUL_TAP;
        op.add_src = ADD_ACC;
        op.acc_dst = 0;
        op.acc_we = 1;
        ops.push_back(op);
      end
    op = nop();
    op.node_acc = 0;
    op.out_en = 1;
    ops.push_back(op);
    op = nop();
    op.acc_we = 1;
    op.acc_dst = 0;
    ops.push_back(op);
    coef = '{COEF_MINUS_ONE, 24'h0, 24'h0, 24'h0};

    tb_becrux_rvb.model.reset_all(lanes);
    tb_becrux_rvb.sample_out.clear();
    tb_becrux_rvb.lane_tests.clear_plan();
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.load_program(l, 0, ops);
      tb_becrux_rvb.lane_tests.set_context(l, 0, 0, LOCAL_BANKS * BANK_WORDS + 2, 0, coef);
    end
    tb_becrux_rvb.align_frames();
    tb_becrux_rvb.shorten_frame_zero(300);
    for (int l = 0; l < lanes; l++)
      tb_becrux_rvb.lane_tests.set_running(l, 1, 1);
    tb_becrux_rvb.wait_frame(1, 200);
    register_sweep();
    tb_becrux_rvb.wait_frame(1, 12600);
    tb_becrux_rvb.lane_tests.model_frame(1);
    tb_becrux_rvb.compare_outputs("reset_random: sum of every delay word", 1, 1);
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.regs.expect_read(lane_reg(l, LANE_CORRECTED), 32'hFFFF, 0,
                                     $sformatf("reset_random: lane %0d corrected errors", l));
      tb_becrux_rvb.regs.expect_read(lane_reg(l, LANE_UNCORRECTABLE), 32'hFFFF, 0,
                                     $sformatf("reset_random: lane %0d uncorrectable errors", l));
    end

    // LFO 1 phases in frame 2: the written phase replaces frame 1's advance, and an
    // unwritten one advances by its rate, which is zero
    tb_becrux_rvb.wait_frame(2, 100);
    for (int l = 0; l < lanes; l++)
      for (int k = 0; k < CONTEXTS; k++)
        tb_becrux_rvb.regs.expect_read(context_reg(l, k, FIELD_LFO1), 32'hFFFF_FFFF,
                                       (k % 2 == 0) ? {16'b0, sweep_phase(l, k)} : 32'h0,
                                       $sformatf("reset_random: lane %0d context %0d LFO 1 phase in frame 2",
                                                 l, k));
    check(tb_becrux_rvb.frame_index_now() == 2 && tb_becrux_rvb.frame_cycle_now() < 23800,
          "reset_random: phase reads ran into the end of frame 2");
  endtask

  function automatic logic [15:0] sweep_phase(int lane, int k);
    return 16'(32'h9E37 * 32'(16 * lane + k + 1));
  endfunction

  // registers of every lane and stream while the scan runs in frame 1; the model is
  // left out, because the scan uses no LFO
  task automatic register_sweep();
    logic [15:0] address;
    logic [31:0] length;

    // LFO 1 phase of the even contexts, in use from frame 2
    for (int l = 0; l < lanes; l++)
      for (int k = 0; k < CONTEXTS; k += 2)
        tb_becrux_rvb.regs.write(context_reg(l, k, FIELD_LFO1), {16'b0, sweep_phase(l, k)});

    // rates as reset, with the bits beyond each field reading zero
    for (int l = 0; l < lanes; l++)
      for (int k = 0; k < CONTEXTS; k++)
        tb_becrux_rvb.regs.expect_read(context_reg(l, k, FIELD_LFO0 + 1), 32'hFFFF_FFFF, 0,
                                       $sformatf("reset_random: lane %0d context %0d LFO 0 rate after the resets",
                                                 l, k));

    // stream lengths read back, with bits 3:0 zero
    for (int g = 0; g < 8 * lanes; g++) begin
      address = 16'hF000 + 16'(8 * g + 3);
      length = {16'b0, 12'(32'h9E3 * 32'(g + 1)), 4'b0};
      tb_becrux_rvb.regs.write(address, length | 32'hF);
      tb_becrux_rvb.regs.expect_read(address, 32'hFFFF_FFFF, length,
                                     $sformatf("reset_random: stream %0d length", g));
    end
    check(tb_becrux_rvb.frame_index_now() == 1 && tb_becrux_rvb.frame_cycle_now() < 23800,
          "reset_random: register sweep ran into the end of frame 1");
  endtask

  // resets at their minimum length, alone and together, at random offsets, with
  // accesses in flight and in the first cycle after
  task automatic resets_random();
    logic [31:0] data;
    int rounds;
    int mask;
    longint word_cycle;
    real delay [3];
    bit done;

    tb_becrux_rvb.lane_tests.start();
    lanes = tb_becrux_rvb.lanes;
    rounds = 12;
    for (int r = 0; r < rounds; r++) begin
      mask = (r < 7) ? r + 1 : 1 + random_below(7);
      for (int i = 0; i < 3; i++)
        delay[i] = 0.001 * real'(random_below(20000));

      // a stream word and a register read that the resets may meet
      word_cycle = core_cycle + 4 + random_below(20);
      tb_becrux_rvb.sample_in.schedule(word_cycle, {24'b0, 3'd0, 1'b0, 4'(r), random32()});
      fork
        begin
          tb_becrux_rvb.regs.access(0, GLOBAL_ID, 0, data, done);
          if (done)
            check(data[31:16] === ID_SIGNATURE,
                  $sformatf("reset_random: read in round %0d gave %08h", r, data));
        end
        if (mask[0]) begin
          #(delay[0]);
          tb_becrux_rvb.core_reset(tb_becrux_rvb.core_reset_ns);
          tb_becrux_rvb.sample_in.schedule(core_cycle + 1,
                                           {24'b0, 3'd0, 1'b1, 4'(r), random32()});
        end
        if (mask[1]) begin
          #(delay[1]);
          tb_becrux_rvb.axi_reset(tb_becrux_rvb.axi_reset_ns);
        end
        if (mask[2]) begin
          #(delay[2]);
          tb_becrux_rvb.reg_reset(tb_becrux_rvb.reg_reset_ns);
          tb_becrux_rvb.regs.expect_read(GLOBAL_ID, 32'hFFFF_0000, {ID_SIGNATURE, 16'h0},
                                         $sformatf("reset_random: read at once after round %0d", r));
        end
      join
      tb_becrux_rvb.wait_core_cycles(30);
      check(tb_becrux_rvb.sample_in.idle(),
            $sformatf("reset_random: stream word still waiting after round %0d", r));
      if (mask[0]) begin
        tb_becrux_rvb.wait_clear_done();
        tb_becrux_rvb.regs.read(lane_reg(0, LANE_DROPPED), data);
        check(data[15:0] >= 1 && data[15:0] <= 2,
              $sformatf("reset_random: %0d words dropped after the core reset of round %0d",
                        data[15:0], r));
      end
    end
    check(tb_becrux_rvb.axi.ar_count == 0 && tb_becrux_rvb.axi.aw_count == 0,
          "reset_random: AXI transfers with no external stream enabled");
    scan_memories();
  endtask

endmodule


