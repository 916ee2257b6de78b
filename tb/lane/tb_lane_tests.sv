`timescale 1ns/1ps

module tb_lane_tests;
  import bench_pkg::*;
  import tb_lane_pkg::*;

  bit reading = 0;
  bit known = 0;

  // each test runs in a process of its own, which keeps the simulator's code for each small
  initial begin
    wait (tb_rvb_lane.tests_started);
    known = tb_rvb_lane.test_name inside {"workload", "registers", "contexts", "taps", "allpass",
                                          "secded", "external", "streams", "reset", "random"};
    if (!known) begin
      fail($sformatf("no test named %s", tb_rvb_lane.test_name));
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "workload") begin
      workload();
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "registers") begin
      registers();
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "contexts") begin
      contexts();
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "taps") begin
      taps();
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "allpass") begin
      allpass();
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "secded") begin
      secded();
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "external") begin
      external();
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "streams") begin
      streams();
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "reset") begin
      resets();
      tb_rvb_lane.tests_done = 1;
    end
  end

  initial begin
    wait (tb_rvb_lane.tests_started);
    if (tb_rvb_lane.test_name == "random") begin
      random_programs();
      tb_rvb_lane.tests_done = 1;
    end
  end
  int tap_length = 0;
  int limit_length = 0;

  // setup

  task automatic set_context(input int k, input int entry, input int length, input int base,
                             input int ext_base, input logic [23:0] coef [4]);
    tb_rvb_lane.context_write(k, FIELD_ENTRY, 32'(entry));
    tb_rvb_lane.context_write(k, FIELD_LENGTH, 32'(length));
    tb_rvb_lane.context_write(k, FIELD_BASE, 32'(base));
    tb_rvb_lane.context_write(k, FIELD_EXT_BASE, 32'(ext_base));
    for (int c = 0; c < 4; c++)
      tb_rvb_lane.context_write(k, FIELD_COEF + c, {8'h0, coef[c]});
    tb_rvb_lane.context_write(k, FIELD_ENABLE, 32'h1);
  endtask

  task automatic set_lfo(input int k, input int j, input int phase, input int rate,
                         input int depth);
    tb_rvb_lane.context_write(k, FIELD_LFO0 + 3 * j, 32'(phase));
    tb_rvb_lane.context_write(k, FIELD_LFO0 + 3 * j + 1, 32'(rate));
    tb_rvb_lane.context_write(k, FIELD_LFO0 + 3 * j + 2, 32'(depth));
  endtask

  // run request written early in the frame before the start, so that its words are taken;
  // the bench must stand in the frame before that one
  task automatic early_start(input int first);
    tb_rvb_lane.plan_run(1, first, 1);
    tb_rvb_lane.align_frame();
    tb_rvb_lane.lane_write(LANE_CONTROL, 32'h1);
    tb_rvb_lane.wait_frame(first - 1, 1500);
    tb_rvb_lane.align_frame();
    tb_rvb_lane.wait_frame(first, 0);
  endtask

  function automatic void moderate_coefs(ref logic [23:0] coef [4]);
    for (int c = 0; c < 4; c++)
      coef[c] = moderate_coef();
  endfunction

  function automatic logic [31:0] random_sample();
    logic [31:0] value;
    value = random32();
    return 32'($signed(value) >>> draw_below(8));
  endfunction

  // one word for each context and channel, from cycle 1000 on
  function automatic void plan_inputs(int frame, int contexts);
    for (int k = 0; k < contexts; k++)
      for (int c = 0; c < 2; c++)
        tb_rvb_lane.input_stream.plan(frame, 1000 + 11 * (2 * k + c), k, c, random_sample());
  endfunction

  // model value of a context field as the lane reads it back
  function automatic logic [31:0] field_value(int k, int field);
    case (field)
      FIELD_ENABLE: return 32'(tb_rvb_lane.model.ctx_enable[POSITION][k]);
      FIELD_ENTRY: return 32'(tb_rvb_lane.model.ctx_entry[POSITION][k]);
      FIELD_LENGTH: return 32'(tb_rvb_lane.model.ctx_length[POSITION][k]);
      FIELD_BASE: return 32'(tb_rvb_lane.model.ctx_base[POSITION][k]);
      FIELD_EXT_BASE: return 32'(tb_rvb_lane.model.ctx_ext_base[POSITION][k]);
      5, 6, 7, 8: return 32'(tb_rvb_lane.model.ctx_coef[POSITION][k][field - FIELD_COEF]);
      9, 12: return 32'(tb_rvb_lane.model.lfo_phase[POSITION][k][(field - FIELD_LFO0) / 3]);
      10, 13: return 32'(tb_rvb_lane.model.lfo_rate[POSITION][k][(field - FIELD_LFO0) / 3]);
      11, 14: return 32'(tb_rvb_lane.model.lfo_depth[POSITION][k][(field - FIELD_LFO0) / 3]);
      default: return 0;
    endcase
  endfunction

  // reads of context fields, the pointer and microcode while the lane runs, away from the
  // boundaries where the phase and the pointer change
  task automatic background_reads(input int last_frame);
    logic [31:0] data;
    int k;
    int field;
    int choice;
    reading = 1;
    while (tb_rvb_lane.frame_now() <= last_frame && reading) begin
      tb_rvb_lane.wait_cycles(5 + random_below(60));
      if (tb_rvb_lane.frame_cycle < 15'd60 || tb_rvb_lane.frame_cycle > 15'd23900)
        continue;
      if (!reading)
        break;
      choice = random_below(16);
      if (choice == 0) begin
        tb_rvb_lane.lane_read(LANE_POINTER, data);
        check(data == 32'(tb_rvb_lane.model.pointer[POSITION]),
              $sformatf("pointer reads %03h while running, expected %03h", data,
                        tb_rvb_lane.model.pointer[POSITION]));
      end else if (choice == 1) begin
        tb_rvb_lane.lane_read(12'(random_below(1024)), data);
        check(data == 0, $sformatf("microcode reads %08h while running", data));
      end else begin
        k = random_below(CONTEXTS);
        field = random_below(16);
        tb_rvb_lane.lane_read(tb_rvb_lane.context_offset(k, field), data);
        check(data == field_value(k, field),
              $sformatf("context %0d field %0d reads %08h while running, expected %08h", k, field,
                        data, field_value(k, field)));
      end
    end
    reading = 0;
  endtask

  // stop, drain and compare every register that the model gives
  task automatic finish(input logic [7:0] extra_flags, input string what);
    int last;
    reading = 0;
    last = tb_rvb_lane.frame_now();
    // the frame's input words come first, so that the model's frame and the lane's agree
    if (tb_rvb_lane.frame_cycle < 15'd1500)
      tb_rvb_lane.wait_frame(last, 1500);
    if (tb_rvb_lane.running) begin
      tb_rvb_lane.stop_lane();
      tb_rvb_lane.wait_frame(last + 1, 300);
    end
    tb_rvb_lane.drain_outputs(what);
    check(!tb_rvb_lane.running, $sformatf("%s: lane still running after its stop", what));
    tb_rvb_lane.expect_flags(extra_flags, what);
    tb_rvb_lane.expect_status(what);
    tb_rvb_lane.expect_slots(what);
    tb_rvb_lane.expect_reg(LANE_POINTER, 32'hFFFF_FFFF, 32'(tb_rvb_lane.model.pointer[POSITION]),
                           {what, ", pointer"});
    tb_rvb_lane.expect_streams(what);
    note($sformatf("%s: %0d words compared, %0d dropped at a full FIFO, %0d external reads (%0d missed), %0d external writes",
                   what, tb_rvb_lane.outputs_checked, tb_rvb_lane.outputs_dropped,
                   tb_rvb_lane.crossbar.reads, tb_rvb_lane.crossbar.misses,
                   tb_rvb_lane.crossbar.writes));
  endtask

  // workload: four sends of 6,000 slots fill every frame

  function automatic void workload_program(ref instr_t ops [$]);
    instr_t op;
    instr_t previous;
    ops.delete();
    op = with_node(with_mac(nop(), 0, MUL_INPUT, 2, ADD_ZERO), 0, 0, 0);
    ops.push_back(op);
    op = with_node(with_mac(op_tap(2, 5), 1, MUL_INPUT, 2, ADD_ZERO), 1, 0, 1);
    op.in_chan = 1;
    ops.push_back(op);
    op = with_mac(op_tap(0, 7), 2, MUL_TAP, 0, ADD_ZERO);
    op.lfo_sel = 1;
    ops.push_back(op);
    op = with_node(with_mac(op_tap(0, 0), 2, MUL_TAP, 1, ADD_ACC), 3, 1, 2);
    op.interp = 1;
    ops.push_back(op);
    op = with_mac(op_tap(BANK_EXTERNAL, 0), 3, MUL_TAP, 3, ADD_ZERO);
    op.ext_stream = 1;
    op.lfo_sel = 2;
    ops.push_back(op);
    op = with_mac(op_tap(BANK_EXTERNAL, 0), 3, MUL_TAP, 3, ADD_ACC);
    op.ext_stream = 1;
    op.interp = 1;
    ops.push_back(op);
    op = with_out(with_mac(nop(), 0, MUL_ACC, 1, ADD_ACC, 2), 0, 0);
    op.node_bank = BANK_EXTERNAL;
    op.ext_stream = 1;
    ops.push_back(op);
    op = with_out(with_node(with_mac(op_tap(4, 3), 1, MUL_TAP, 0, ADD_ACC), 5, 2, 1), 1, 1);
    ops.push_back(op);
    ops.push_back(nop());
    ops.push_back(nop());
    previous = nop();
    for (int p = 0; p < 30; p++) begin
      op = random_op(p > 0 && previous.tap_bank < LOCAL_BANKS, 1, 15);
      if (p == 14 || p == 29) begin
        op.out_en = 1;
        op.out_chan = 1'(p == 29);
      end
      if (p == 0) begin
        op.loop_begin = 1;
        op.loop_count = 8'd198;
      end
      op.loop_end = p == 29;
      ops.push_back(op);
      previous = op;
    end
    // 10 + 199 x 30 + 20 = 6,000 slots
    for (int p = 0; p < 20; p++) begin
      op = random_op(p > 0 && previous.tap_bank < LOCAL_BANKS, 1, 15);
      op.out_en = p == 9 || p == 19;
      op.out_chan = 1'(p == 19);
      ops.push_back(op);
      previous = op;
    end
  endfunction

  task automatic workload();
    instr_t ops [$];
    logic [23:0] coef [4];
    logic [31:0] slots;
    int first;
    tb_rvb_lane.reset_and_clear();
    workload_program(ops);
    tb_rvb_lane.load_program(0, ops);
    for (int k = 0; k < 4; k++) begin
      moderate_coefs(coef);
      coef[2] = 24'h20_0000;
      set_context(k, 0, 6000, 512 * k, 2 * k, coef);
      set_lfo(k, 0, draw_below(65536), 256 + draw_below(4096), draw_below(64));
      set_lfo(k, 1, draw_below(65536), 256 + draw_below(4096), draw_below(2048));
      tb_rvb_lane.crossbar.configure(2 * k + 1, 1, tb_rvb_lane.frame_now(), 1, 0);
      tb_rvb_lane.model.enable_stream(POSITION, 2 * k + 1, tb_rvb_lane.frame_now(), 1, 0);
    end
    first = tb_rvb_lane.frame_now() + 1;
    for (int f = first; f < first + 3; f++)
      plan_inputs(f, 4);
    tb_rvb_lane.start_lane();
    fork
      background_reads(first + 2);
    join_none
    tb_rvb_lane.wait_frame(first + 1, 12000);
    tb_rvb_lane.lane_read(LANE_SLOTS, slots);
    check(slots == 32'(tb_rvb_lane.register_slots),
          $sformatf("slots of the last frame read %0d, expected %0d", slots,
                    tb_rvb_lane.register_slots));
    $display("FIGURE lane_slots_per_frame %0d", slots);
    tb_rvb_lane.wait_frame(first + 2, 1000);
    finish(8'h0, "workload");
  endtask

  // registers: every class, reset values, widths, the running lane's drops

  task automatic registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] offsets [7];
    instr_t ops [$];
    logic [23:0] coef [4];
    int first;
    tb_rvb_lane.lane_reset(16);
    // reset values, with the clear engine still busy
    tb_rvb_lane.expect_reg(LANE_CONTROL, 32'hFFFF_FFFF, 32'h4, "control during the clear");
    fork
      tb_rvb_lane.wait_clear();
      begin
        tb_rvb_lane.expect_reg(LANE_POINTER, 32'hFFFF_FFFF, 0, "pointer after reset");
        tb_rvb_lane.expect_reg(LANE_FLAGS, 32'hFFFF_FFFF, 0, "flags after reset");
        tb_rvb_lane.expect_reg(LANE_CORRECTED, 32'hFFFF_FFFF, 0, "corrected after reset");
        tb_rvb_lane.expect_reg(LANE_UNCORRECTABLE, 32'hFFFF_FFFF, 0, "uncorrectable after reset");
        tb_rvb_lane.expect_reg(LANE_DROPPED, 32'hFFFF_FFFF, 0, "dropped after reset");
        tb_rvb_lane.expect_reg(LANE_INJECT, 32'hFFFF_FFFF, 0, "injection after reset");
        tb_rvb_lane.expect_reg(LANE_SLOTS, 32'hFFFF_FFFF, 0, "slots after reset");
        for (int k = 0; k < CONTEXTS; k++)
          for (int f = 0; f < 16; f++)
            tb_rvb_lane.expect_reg(tb_rvb_lane.context_offset(k, f), 32'hFFFF_FFFF, 0,
                                   $sformatf("context %0d field %0d after reset", k, f));
      end
    join
    tb_rvb_lane.expect_reg(LANE_CONTROL, 32'hFFFF_FFFF, 32'h0, "control after the clear");

    // context fields keep their own widths, and field 15 reads zero
    for (int k = 0; k < CONTEXTS; k++)
      for (int f = 0; f < 16; f++) begin
        value = random32();
        tb_rvb_lane.context_write(k, f, value);
      end
    for (int k = 0; k < CONTEXTS; k++)
      for (int f = 0; f < 16; f++)
        if (f != 9 && f != 12)
          tb_rvb_lane.expect_reg(tb_rvb_lane.context_offset(k, f), 32'hFFFF_FFFF,
                                 field_value(k, f), $sformatf("context %0d field %0d", k, f));
    // a phase write waits for the next boundary
    for (int k = 0; k < CONTEXTS; k += 5)
      tb_rvb_lane.expect_reg(tb_rvb_lane.context_offset(k, FIELD_LFO1), 32'hFFFF_FFFF, 0,
                             $sformatf("context %0d LFO 1 phase before the boundary", k));
    tb_rvb_lane.align_frame();
    tb_rvb_lane.wait_cycles(4);
    for (int k = 0; k < CONTEXTS; k++)
      for (int j = 0; j < 2; j++)
        tb_rvb_lane.expect_reg(tb_rvb_lane.context_offset(k, FIELD_LFO0 + 3 * j), 32'hFFFF_FFFF,
                               32'(tb_rvb_lane.model.lfo_phase[POSITION][k][j]),
                               $sformatf("context %0d LFO %0d phase after the boundary", k, j));

    // pointer, injection and the unlisted offsets
    tb_rvb_lane.lane_write(LANE_POINTER, 32'hFFFF_F9A5);
    tb_rvb_lane.model.pointer[POSITION] = 11'h1A5;
    tb_rvb_lane.expect_reg(LANE_POINTER, 32'hFFFF_FFFF, 32'h1A5, "pointer written while stopped");
    tb_rvb_lane.lane_write(LANE_INJECT, 32'hFFFF_2A5C);
    tb_rvb_lane.expect_reg(LANE_INJECT, 32'hFFFF_FFFF, 32'h2A5C, "injection register");
    tb_rvb_lane.lane_write(LANE_INJECT, 32'h0);
    offsets = '{12'h500, 12'h5FF, 12'h608, 12'h60F, 12'h700, 12'h9AB, 12'hFFF};
    foreach (offsets[i]) begin
      tb_rvb_lane.lane_write(offsets[i], 32'hFFFF_FFFF);
      tb_rvb_lane.expect_reg(offsets[i], 32'hFFFF_FFFF, 0,
                             $sformatf("unlisted offset %03h", offsets[i]));
    end
    tb_rvb_lane.lane_write(LANE_CONTROL, 32'hFFFF_FFFE);
    tb_rvb_lane.expect_reg(LANE_CONTROL, 32'hFFFF_FFFF, 0, "control without the request bit");

    // microcode: both halves of every instruction, and the held low half
    for (int a = 0; a < PROGRAM_WORDS; a++) begin
      logic [63:0] word;
      word = {random32(), random32()};
      tb_rvb_lane.lane_write(12'(2 * a), word[31:0]);
      tb_rvb_lane.lane_write(12'(2 * a + 1), word[63:32]);
      tb_rvb_lane.model.ucode[POSITION][a] = word;
    end
    for (int a = 0; a < PROGRAM_WORDS; a++) begin
      tb_rvb_lane.expect_reg(12'(2 * a), 32'hFFFF_FFFF, tb_rvb_lane.model.ucode[POSITION][a][31:0],
                             $sformatf("microcode %0d low half", a));
      tb_rvb_lane.expect_reg(12'(2 * a + 1), 32'hFFFF_FFFF,
                             tb_rvb_lane.model.ucode[POSITION][a][63:32],
                             $sformatf("microcode %0d high half", a));
    end
    tb_rvb_lane.lane_write(12'(2 * 10), 32'h1111_1111);
    tb_rvb_lane.lane_write(12'(2 * 11), 32'h2222_2222);
    tb_rvb_lane.lane_write(12'(2 * 12 + 1), 32'h3333_3333);
    tb_rvb_lane.model.ucode[POSITION][12] = 64'h3333_3333_2222_2222;
    tb_rvb_lane.expect_reg(12'(2 * 12), 32'hFFFF_FFFF, 32'h2222_2222, "held low half");
    tb_rvb_lane.expect_reg(12'(2 * 12 + 1), 32'hFFFF_FFFF, 32'h3333_3333, "high half after it");
    tb_rvb_lane.expect_reg(12'(2 * 10), 32'hFFFF_FFFF, tb_rvb_lane.model.ucode[POSITION][10][31:0],
                           "instruction whose low half alone was written");
    tb_rvb_lane.expect_reg(12'(2 * 11), 32'hFFFF_FFFF, tb_rvb_lane.model.ucode[POSITION][11][31:0],
                           "second instruction whose low half alone was written");

    // a short program, then the drops of a running lane
    ops.delete();
    for (int i = 0; i < 16; i++)
      ops.push_back(with_out(with_mac(op_tap(1, i), 0, MUL_INPUT, 0, ADD_TAP), i % 2, 0));
    for (int i = 1; i < 16; i += 2)
      ops[i].out_en = 0;
    tb_rvb_lane.load_program(0, ops);
    for (int k = 0; k < CONTEXTS; k++)
      tb_rvb_lane.context_write(k, FIELD_ENABLE, 0);
    moderate_coefs(coef);
    set_context(3, 0, 8, 0, 0, coef);
    tb_rvb_lane.context_write(3, FIELD_ENTRY, 32'hFFFF_FE00);
    tb_rvb_lane.expect_reg(tb_rvb_lane.context_offset(3, FIELD_ENTRY), 32'hFFFF_FFFF, 0,
                           "entry keeps nine bits");
    tb_rvb_lane.lane_write(LANE_FLAGS, 32'hFF);
    tb_rvb_lane.model.flags[POSITION] = 0;
    first = tb_rvb_lane.frame_now() + 1;
    tb_rvb_lane.start_lane();
    tb_rvb_lane.wait_cycles(200);
    tb_rvb_lane.expect_reg(LANE_CONTROL, 32'hFFFF_FFFF, 32'h3, "control while running");
    tb_rvb_lane.lane_write(12'(2 * 0 + 1), 32'hDEAD_BEEF);
    tb_rvb_lane.expect_reg(LANE_FLAGS, 32'hFF, 32'h2 | 32'(tb_rvb_lane.model.flags[POSITION]),
                           "microcode write while running");
    tb_rvb_lane.expect_reg(12'(2 * 0 + 1), 32'hFFFF_FFFF, 0, "microcode read while running");
    tb_rvb_lane.lane_write(LANE_POINTER, 32'h7);
    tb_rvb_lane.expect_reg(LANE_FLAGS, 32'hFF, 32'h6 | 32'(tb_rvb_lane.model.flags[POSITION]),
                           "pointer write while running");
    tb_rvb_lane.expect_reg(LANE_POINTER, 32'hFFFF_FFFF, 32'(tb_rvb_lane.model.pointer[POSITION]),
                           "pointer kept after a dropped write");
    // a flag is cleared by a one in its own bit only
    tb_rvb_lane.lane_write(LANE_FLAGS, 32'h4);
    tb_rvb_lane.expect_reg(LANE_FLAGS, 32'h6, 32'h2, "pointer drop cleared alone");
    tb_rvb_lane.lane_write(LANE_FLAGS, 32'hFFFF_FF02);
    tb_rvb_lane.expect_reg(LANE_FLAGS, 32'h6, 32'h0, "microcode drop cleared");
    tb_rvb_lane.context_write(3, FIELD_LENGTH, 32'd16);
    tb_rvb_lane.wait_frame(first + 1, 500);
    tb_rvb_lane.expect_slots("first running frame");
    // a stop request takes effect at the next boundary, and microcode writes in its frame drop
    tb_rvb_lane.stop_lane();
    tb_rvb_lane.expect_reg(LANE_CONTROL, 32'hFFFF_FFFF, 32'h2, "control after the stop request");
    tb_rvb_lane.lane_write(12'(2 * 5 + 1), 32'hDEAD_BEEF);
    tb_rvb_lane.expect_reg(LANE_FLAGS, 32'h2, 32'h2, "microcode write in the frame of a stop");
    tb_rvb_lane.wait_frame(first + 2, 300);
    tb_rvb_lane.expect_reg(LANE_CONTROL, 32'hFFFF_FFFF, 32'h0, "control once stopped");
    tb_rvb_lane.expect_reg(12'(2 * 5 + 1), 32'hFFFF_FFFF, tb_rvb_lane.model.ucode[POSITION][5][63:32],
                           "microcode kept after a dropped write");
    tb_rvb_lane.lane_write(LANE_FLAGS, 32'h6);
    finish(8'h0, "registers");
  endtask

  // contexts: alignment, disabled and empty contexts, loops, wrap of the program, overrun

  function automatic void context_program(ref instr_t ops [$], input int kind);
    instr_t op;
    instr_t previous;
    int count;
    ops.delete();
    count = 12;
    previous = nop();
    for (int p = 0; p < count; p++) begin
      op = random_op(p > 0 && previous.tap_bank < LOCAL_BANKS, 1, 7);
      op.out_en = p % 4 == 3;
      op.out_chan = 1'(p % 8 == 7);
      case (kind)
        1: begin
          op.loop_begin = p == 1;
          op.loop_count = 8'd6;
          op.loop_end = p == 5;
          op.interp = op.interp && p != 1;
        end
        2: begin
          // a body of one instruction, and a loop end outside any loop
          op.loop_begin = p == 2;
          op.loop_end = p == 2 || p == 0;
          op.loop_count = 8'd20;
          op.stride = 4'd3;
          op.interp = op.interp && p != 2 && p != 3;
        end
        3: begin
          op.loop_begin = p == 3;
          op.loop_count = 8'd2;
          op.loop_end = p == 6 || p == 9;
          op.interp = op.interp && p != 3;
        end
        default: ;
      endcase
      ops.push_back(op);
      previous = op;
    end
  endfunction

  task automatic configure_contexts(input int lengths [CONTEXTS], input int entries [CONTEXTS]);
    logic [23:0] coef [4];
    for (int k = 0; k < CONTEXTS; k++) begin
      if (lengths[k] < 0) begin
        tb_rvb_lane.context_write(k, FIELD_ENABLE, 0);
        tb_rvb_lane.context_write(k, FIELD_LENGTH, 32'(draw_below(300)));
      end else begin
        moderate_coefs(coef);
        set_context(k, entries[k], lengths[k], draw_below(2048), draw_below(8), coef);
      end
    end
  endtask

  task automatic contexts();
    instr_t ops [$];
    instr_t op;
    instr_t previous;
    int lengths [CONTEXTS];
    int entries [CONTEXTS];
    int starts [5];
    int first;
    tb_rvb_lane.reset_and_clear();
    // every address holds work, because a long run passes through the whole program
    previous = nop();
    for (int a = 0; a < PROGRAM_WORDS; a++) begin
      op = random_op(previous.tap_bank < LOCAL_BANKS && a % 100 != 0 && a != 506, 1, 7);
      op.out_en = a % 4 == 3;
      op.out_chan = 1'(a % 8 == 7);
      ops.push_back(op);
      previous = op;
    end
    tb_rvb_lane.load_program(0, ops);
    context_program(ops, 0);
    tb_rvb_lane.load_program(0, ops);
    context_program(ops, 1);
    tb_rvb_lane.load_program(100, ops);
    context_program(ops, 2);
    tb_rvb_lane.load_program(200, ops);
    context_program(ops, 3);
    tb_rvb_lane.load_program(300, ops);
    context_program(ops, 0);
    tb_rvb_lane.load_program(506, ops);
    starts = '{0, 100, 200, 300, 506};
    for (int k = 0; k < CONTEXTS; k++) begin
      entries[k] = starts[k % 5];
      lengths[k] = 1 + draw_below(160);
    end
    lengths[2] = -1;
    lengths[5] = 0;
    lengths[6] = 10;
    lengths[7] = 11;
    lengths[9] = -1;
    lengths[12] = 1;
    configure_contexts(lengths, entries);
    for (int k = 0; k < CONTEXTS; k++)
      set_lfo(k, k % 2, draw_below(65536), draw_below(65536), draw_below(2048));
    first = tb_rvb_lane.frame_now() + 1;
    for (int f = first; f < first + 3; f++)
      plan_inputs(f, CONTEXTS);
    tb_rvb_lane.start_lane();
    fork
      background_reads(first + 2);
    join_none

    // second frame: other enables, lengths and entries, written after the last start
    tb_rvb_lane.wait_frame(first, 8000);
    for (int k = 0; k < CONTEXTS; k++) begin
      entries[k] = starts[(k + 2) % 5];
      lengths[k] = draw_below(4) == 0 ? -1 : draw_below(200);
    end
    lengths[0] = -1;
    lengths[15] = 157;
    configure_contexts(lengths, entries);
    tb_rvb_lane.expect_slots("contexts, first frame");

    // third frame: a run cut at the frame end, with a runnable context above it
    tb_rvb_lane.wait_frame(first + 1, 8000);
    tb_rvb_lane.expect_slots("contexts, second frame");
    for (int k = 0; k < CONTEXTS; k++)
      lengths[k] = -1;
    lengths[1] = 95;
    lengths[4] = 23_950;
    lengths[11] = 40;
    configure_contexts(lengths, entries);
    tb_rvb_lane.wait_frame(first + 2, 1000);
    tb_rvb_lane.expect_slots("contexts, third frame");
    check(tb_rvb_lane.model.flags[POSITION][FLAG_OVERRUN], "overrun case made no overrun");
    finish(8'h0, "contexts");
  endtask

  // delay taps: frames of delay, modulated pairs, the write buffer, the pointer's wrap

  function automatic void tap_program(ref instr_t ops [$]);
    instr_t op;
    ops.delete();
    ops.push_back(with_node(with_mac(nop(), 0, MUL_INPUT, 0, ADD_ZERO), 0, 0, 0));
    ops.push_back(with_out(with_mac(op_tap(0, 1), 1, MUL_ZERO, 0, ADD_TAP), 0, 1));
    op = with_mac(op_tap(0, 2), 2, MUL_ZERO, 0, ADD_TAP);
    op.lfo_sel = 1;
    ops.push_back(op);
    op = with_out(with_mac(op_tap(0, 0), 2, MUL_ZERO, 0, ADD_TAP), 1, 2);
    op.interp = 1;
    ops.push_back(op);
    op = with_mac(op_tap(0, 5), 3, MUL_TAP, 1, ADD_ZERO);
    op.lfo_sel = 2;
    ops.push_back(op);
    op = with_mac(op_tap(2, 0), 3, MUL_TAP, 2, ADD_ACC);
    op.interp = 1;
    ops.push_back(op);
    ops.push_back(with_out(with_node(nop(), 2, 0, 0), 0, 3));
    // ten writes wait at once: a block reads bank 1 and writes bank 0, the next reads bank 0
    for (int j = 0; j < 13; j++) begin
      op = with_node(with_mac(op_tap(1, 40 + j), 3, MUL_TAP, 3, ADD_ACC), 0, 100 + j, 3);
      op.out_en = j % 4 == 3;
      ops.push_back(op);
    end
    for (int j = 0; j < 14; j++) begin
      // even slots read the write of ten slots before, which they must not see, odd ones
      // the write of eleven before, which they must
      op = with_node(with_mac(op_tap(0, 100 + j + 3 - (j % 2)), 3, MUL_TAP, 3, ADD_ACC), 1,
                     40 + j, 3);
      op.out_en = j % 4 == 3;
      op.out_chan = 1;
      ops.push_back(op);
    end
    ops.push_back(with_out(nop(), 0, 3));
  endfunction

  // a second context reads wide modulation near the pointer's wrap
  function automatic void sweep_program(ref instr_t ops [$]);
    instr_t op;
    ops.delete();
    for (int j = 0; j < 6; j++) begin
      op = with_mac(op_tap(j % 4, 2040 + j), 0, MUL_TAP, j % 4, ADD_ZERO);
      op.lfo_sel = 2'(1 + j % 2);
      ops.push_back(op);
      op = with_out(with_node(with_mac(op_tap((j + 1) % 4, 7), 0, MUL_TAP, 3, ADD_ACC), 5,
                              j * 9, 0), j % 2, 0);
      op.interp = 1;
      ops.push_back(op);
      ops.push_back(with_node(with_mac(nop(), 1, MUL_INPUT, j % 4, ADD_ACC), j % 4, 2045 + j, 1));
      ops.push_back(nop());
    end
  endfunction

  task automatic taps();
    instr_t ops [$];
    logic [23:0] coef [4];
    int first;
    tb_rvb_lane.reset_and_clear();
    tap_program(ops);
    tap_length = ops.size();
    tb_rvb_lane.load_program(0, ops);
    sweep_program(ops);
    tb_rvb_lane.load_program(200, ops);
    tb_rvb_lane.lane_write(LANE_POINTER, 32'd2044);
    tb_rvb_lane.model.pointer[POSITION] = 11'd2044;
    coef = '{COEF_MINUS_ONE, 24'h30_0000, 24'hD0_0000, 24'h12_3456};
    set_context(0, 0, tap_length, 0, 0, coef);
    set_lfo(0, 0, 16'h1000, 16'h0800, 3);
    set_lfo(0, 1, 16'hC000, 16'h1234, 700);
    moderate_coefs(coef);
    set_context(1, 200, 24, 1000, 0, coef);
    set_lfo(1, 0, 16'h7FFF, 16'hFFFF, 2047);
    set_lfo(1, 1, 16'h8000, 16'h0123, 1024);
    first = tb_rvb_lane.frame_now() + 2;
    for (int f = first - 1; f < first + 5; f++)
      plan_inputs(f, 2);
    early_start(first);
    fork
      background_reads(first + 4);
    join_none
    // a rate write before the LFO's visit is used by this frame's advance
    tb_rvb_lane.wait_frame(first + 1, 23000);
    tb_rvb_lane.context_write(0, FIELD_LFO0 + 1, 32'h0357);
    // a phase write wins over the next advance
    tb_rvb_lane.wait_frame(first + 2, 5000);
    tb_rvb_lane.context_write(1, FIELD_LFO1, 32'h4321);
    // a rate write after the visit waits for the next frame's advance
    tb_rvb_lane.wait_frame(first + 2, 23960);
    tb_rvb_lane.bus.write(tb_rvb_lane.context_offset(1, FIELD_LFO0 + 1), 32'h0077);
    tb_rvb_lane.wait_frame(first + 3, 5);
    tb_rvb_lane.model.write_context(POSITION, 1, FIELD_LFO0 + 1, 32'h0077);
    tb_rvb_lane.wait_frame(first + 4, 2000);
    finish(8'h0, "taps");
  endtask

  // allpass chains and the accumulator's limits

  function automatic void allpass_program(ref instr_t ops [$], input int stages,
                                          input int stride);
    localparam int R0 = 40;
    localparam int R1 = 40;
    localparam int R2 = 300;
    localparam int R3 = 300;
    instr_t op;
    int last;
    last = stages / 2 - 1;
    ops.delete();
    ops.push_back(with_mac(nop(), 0, MUL_INPUT, 2, ADD_ZERO));
    op = with_mac(nop(), 2, MUL_INPUT, 2, ADD_ZERO);
    op.in_chan = 1;
    ops.push_back(op);
    op = with_node(with_mac(op_tap(0, R0 + 1), 0, MUL_TAP, 0, ADD_ACC), 1, (R1 - stride) % 2048, 1);
    op.loop_begin = 1;
    op.loop_count = 8'(stages / 2 - 1);
    ops.push_back(op);
    ops.push_back(with_node(with_mac(op_tap(2, R2 + 2), 2, MUL_TAP, 0, ADD_ACC), 3,
                            (R3 - stride) % 2048, 3));
    ops.push_back(nop());
    ops.push_back(with_out(with_mac(op_tap(0, R0 + 1), 1, MUL_ACC, 1, ADD_TAP, 0), 0, 1));
    ops.push_back(with_out(with_mac(op_tap(2, R2 + 2), 3, MUL_ACC, 1, ADD_TAP, 2), 1, 3));
    ops.push_back(with_node(with_mac(op_tap(1, R1 + 1), 1, MUL_TAP, 0, ADD_ACC), 0, R0, 0));
    ops.push_back(with_node(with_mac(op_tap(3, R3 + 2), 3, MUL_TAP, 0, ADD_ACC), 2, R2, 2));
    ops.push_back(nop());
    ops.push_back(with_out(with_mac(op_tap(1, R1 + 1), 0, MUL_ACC, 1, ADD_TAP, 1), 0, 0));
    op = with_out(with_mac(op_tap(3, R3 + 2), 2, MUL_ACC, 1, ADD_TAP, 3), 1, 2);
    op.loop_end = 1;
    ops.push_back(op);
    for (int i = 2; i < ops.size(); i++)
      ops[i].stride = 4'(stride);
    ops.push_back(with_node(nop(), 1, R1 + last * stride, 1));
    ops.push_back(with_node(nop(), 3, R3 + last * stride, 3));
  endfunction

  // saturation at both rails, and when an accumulator becomes visible as an operand
  function automatic void limit_program(ref instr_t ops [$]);
    instr_t op;
    ops.delete();
    ops.push_back(with_mac(nop(), 0, MUL_INPUT, 0, ADD_ZERO));
    for (int i = 0; i < 3; i++) begin
      ops.push_back(with_out(with_mac(nop(), 0, MUL_INPUT, 0, ADD_ACC), 0, 0));
      ops.push_back(nop());
      ops.push_back(nop());
    end
    op = with_mac(nop(), 1, MUL_INPUT, 0, ADD_ZERO);
    op.in_chan = 1;
    ops.push_back(op);
    for (int i = 0; i < 3; i++) begin
      op = with_out(with_mac(nop(), 1, MUL_INPUT, 0, ADD_ACC), 1, 1);
      op.in_chan = 1;
      ops.push_back(op);
      ops.push_back(nop());
      ops.push_back(nop());
    end
    // the saturated copies as operands and as an addend
    ops.push_back(with_out(with_mac(nop(), 2, MUL_ACC, 1, ADD_ACC, 0), 0, 2));
    ops.push_back(nop());
    ops.push_back(nop());
    ops.push_back(with_out(with_mac(nop(), 2, MUL_ACC, 0, ADD_ACC, 1), 1, 2));
    ops.push_back(nop());
    ops.push_back(nop());
    ops.push_back(with_out(with_mac(op_tap(4, 9), 3, MUL_TAP, 0, ADD_TAP), 0, 3));
    ops.push_back(with_node(with_mac(nop(), 2, MUL_INPUT, 2, ADD_ZERO), 4, 9, 2));
    // slots m + 1 and m + 2 see the operand before slot m's write, m + 3 after it
    ops.push_back(with_mac(nop(), 3, MUL_ACC, 3, ADD_ZERO, 2));
    ops.push_back(with_mac(nop(), 1, MUL_ACC, 3, ADD_ZERO, 2));
    ops.push_back(with_mac(nop(), 0, MUL_ACC, 3, ADD_ZERO, 2));
    for (int i = 0; i < 4; i++) begin
      ops.push_back(with_out(nop(), i % 2, 3 - i));
      ops.push_back(nop());
      ops.push_back(nop());
    end
    // an addend sees the slot before
    ops.push_back(with_mac(nop(), 2, MUL_INPUT, 3, ADD_ZERO));
    ops.push_back(with_out(with_mac(nop(), 2, MUL_INPUT, 3, ADD_ACC), 0, 2));
  endfunction

  task automatic allpass();
    instr_t ops [$];
    logic [23:0] coef [4];
    int first;
    tb_rvb_lane.reset_and_clear();
    allpass_program(ops, 12, 3);
    tb_rvb_lane.load_program(0, ops);
    limit_program(ops);
    limit_length = ops.size();
    tb_rvb_lane.load_program(100, ops);
    coef = '{24'h40_0000, 24'hC0_0000, 24'h20_0000, 24'h0};
    set_context(0, 0, 2 + 5 * 12 + 2, 0, 0, coef);
    coef = '{COEF_MINUS_ONE, 24'h7F_FFFF, 24'h33_3333, 24'hE0_0000};
    set_context(1, 100, limit_length, 0, 0, coef);
    coef = '{24'hC8_0000, 24'h3A_0000, 24'h20_0000, 24'h0};
    set_context(2, 0, 2 + 5 * 12 + 2, 600, 0, coef);
    first = tb_rvb_lane.frame_now() + 2;
    for (int f = first - 1; f < first + 3; f++)
      plan_inputs(f, 3);
    foreach (tb_rvb_lane.input_stream.planned[i])
      if (tb_rvb_lane.input_stream.planned[i].k == 1)
        tb_rvb_lane.input_stream.planned[i].sample =
            tb_rvb_lane.input_stream.planned[i].channel == 0 ? 32'h8000_0000 : 32'h7FFF_FFFF;
    early_start(first);
    // the last frame feeds the opposite rails
    tb_rvb_lane.wait_frame(first + 1, 3000);
    foreach (tb_rvb_lane.input_stream.planned[i])
      if (tb_rvb_lane.input_stream.planned[i].frame == first + 2
          && tb_rvb_lane.input_stream.planned[i].k == 1)
        tb_rvb_lane.input_stream.planned[i].sample =
            tb_rvb_lane.input_stream.planned[i].channel == 0 ? 32'h7FFF_FFFF : 32'h8000_0000;
    tb_rvb_lane.wait_frame(first + 2, 3000);
    finish(8'h0, "allpass");
  endtask

  // SEC-DED: injections armed before the start and between the node writes of a frame

  localparam int SECDED_BLOCKS = 7;

  function automatic void secded_program(ref instr_t ops [$]);
    instr_t op;
    ops.delete();
    for (int j = 0; j < SECDED_BLOCKS; j++) begin
      ops.push_back(with_node(with_mac(nop(), 0, MUL_INPUT, 0, ADD_ZERO), 0, j + 1, 0));
      ops.push_back(idle_loop(100));
      ops.push_back(with_out(with_mac(op_tap(0, j + 1), 1, MUL_ZERO, 0, ADD_TAP), 0, 1));
      ops.push_back(with_out(with_mac(op_tap(0, j + 1), 2, MUL_TAP, 1, ADD_ZERO), 1, 2));
      ops.push_back(idle_loop(200));
    end
    op = with_mac(op_tap(0, 2), 3, MUL_TAP, 1, ADD_ACC);
    op.loop_begin = 1;
    op.loop_end = 1;
    op.loop_count = 8'd199;
    ops.push_back(op);
    ops.push_back(with_out(nop(), 0, 3));
  endfunction

  // a setting that lands at this frame cycle, for the next node write
  task automatic arm(input int frame_index, input int at_cycle, input logic [14:0] setting);
    tb_rvb_lane.wait_frame(frame_index, at_cycle);
    tb_rvb_lane.lane_write(LANE_INJECT, {17'b0, setting});
  endtask

  task automatic arm_stopped(input int frame_index, input logic [14:0] setting);
    tb_rvb_lane.lane_write(LANE_INJECT, {17'b0, setting});
    tb_rvb_lane.model.plan_injection(POSITION, frame_index, 0, setting);
  endtask

  function automatic logic [14:0] setting(int first_bit, bit flip_first, int second_bit,
                                          bit flip_second);
    return {1'b1, flip_second, flip_first, 6'(second_bit), 6'(first_bit)};
  endfunction

  task automatic secded();
    instr_t ops [$];
    logic [23:0] coef [4];
    logic [14:0] settings [SECDED_BLOCKS];
    int block_slots;
    int first;
    tb_rvb_lane.reset_and_clear();
    secded_program(ops);
    tb_rvb_lane.load_program(0, ops);
    block_slots = 303;
    coef = '{24'h40_0000, 24'h7F_FFFF, 0, 0};
    set_context(0, 0, SECDED_BLOCKS * block_slots + 201, 0, 0, coef);
    settings[0] = setting(3, 1, 0, 0);
    settings[1] = setting(3, 1, 20, 1);
    settings[2] = setting(0, 0, 36, 1);
    settings[3] = setting(45, 1, 7, 1);
    settings[4] = setting(9, 1, 9, 1);
    settings[5] = setting(50, 1, 63, 1);
    settings[6] = setting(38, 1, 31, 1);
    first = tb_rvb_lane.frame_now() + 2;
    for (int f = first - 1; f < first + 2; f++)
      plan_inputs(f, 1);
    arm_stopped(first, setting(17, 1, 0, 0));
    // the model runs a frame at its start, so the writes below are planned now
    for (int f = first; f < first + 2; f++)
      for (int j = 1; j < SECDED_BLOCKS; j++)
        tb_rvb_lane.model.plan_injection(POSITION, f, j * block_slots - 147,
                                         settings[(j + f - first) % SECDED_BLOCKS]);
    tb_rvb_lane.expect_reg(LANE_INJECT, 32'hFFFF_FFFF, {17'b0, setting(17, 1, 0, 0)},
                           "injection armed");
    early_start(first);
    tb_rvb_lane.wait_frame(first, 150);
    tb_rvb_lane.expect_reg(LANE_INJECT, 32'hFFFF_FFFF, 32'(setting(17, 1, 0, 0) & 15'h3FFF),
                           "injection taken");
    for (int f = first; f < first + 2; f++)
      for (int j = 1; j < SECDED_BLOCKS; j++) begin
        arm(f, j * block_slots - 150, settings[(j + f - first) % SECDED_BLOCKS]);
        tb_rvb_lane.wait_frame(f, j * block_slots + 40);
        tb_rvb_lane.expect_reg(LANE_INJECT, 32'h4000, 0, "injection taken by its node");
      end
    tb_rvb_lane.wait_frame(first + 1, 3000);
    tb_rvb_lane.stop_lane();
    tb_rvb_lane.wait_frame(first + 2, 200);
    // the counters clear on any write, the flags on a one
    note($sformatf("secded: %0d corrected and %0d uncorrectable reads",
                   tb_rvb_lane.model.corrected[POSITION], tb_rvb_lane.model.uncorrectable[POSITION]));
    tb_rvb_lane.expect_status("secded before clearing");
    tb_rvb_lane.expect_flags(8'h0, "secded before clearing");
    tb_rvb_lane.lane_write(LANE_CORRECTED, 32'h0);
    tb_rvb_lane.model.corrected[POSITION] = 0;
    tb_rvb_lane.lane_write(LANE_UNCORRECTABLE, 32'h1234);
    tb_rvb_lane.model.uncorrectable[POSITION] = 0;
    tb_rvb_lane.lane_write(LANE_FLAGS, 32'h40);
    tb_rvb_lane.model.flags[POSITION][FLAG_SEC_SINGLE] = 0;
    tb_rvb_lane.expect_status("secded after clearing");
    tb_rvb_lane.expect_flags(8'h0, "secded after clearing");
    finish(8'h0, "secded");
  endtask

  // external streams through the crossbar stand-in

  // pairs at offsets 0 and 1 in every phase of a ten-slot block, then single taps and nodes
  function automatic void external_program(ref instr_t ops [$]);
    instr_t op;
    ops.delete();
    for (int p = 0; p < 10; p += 2) begin
      op = with_mac(op_tap(BANK_EXTERNAL, 0), 0, MUL_TAP, 0, ADD_TAP);
      op.ext_stream = 3'(p / 2);
      op.lfo_sel = 1;
      ops.push_back(op);
      op = with_out(with_mac(op_tap(BANK_EXTERNAL, 0), 1, MUL_TAP, 1, ADD_TAP), p % 4 == 0, 1);
      op.ext_stream = 3'(p / 2);
      op.interp = 1;
      ops.push_back(op);
    end
    op = with_out(with_mac(op_tap(BANK_EXTERNAL, 0), 2, MUL_ZERO, 0, ADD_TAP), 0, 2);
    op.ext_stream = 3'd5;
    ops.push_back(op);
    ops.push_back(with_mac(nop(), 0, MUL_INPUT, 2, ADD_ACC));
    // a tap and a node of one stream in one slot
    op = with_mac(op_tap(BANK_EXTERNAL, 0), 2, MUL_TAP, 3, ADD_ACC);
    op.node_bank = 3'(BANK_EXTERNAL);
    op.node_acc = 0;
    op.ext_stream = 3'd6;
    ops.push_back(op);
    ops.push_back(with_out(with_mac(op_tap(BANK_NONE, 0), 3, MUL_TAP, 2, ADD_TAP), 1, 3));
    for (int p = 14; p < 23; p++)
      ops.push_back(with_node(with_mac(op_tap(p % 6, p), 3, MUL_TAP, 3, ADD_ACC), (p + 1) % 6,
                              p, 0));
    op = with_out(with_node(with_mac(nop(), 0, MUL_INPUT, 1, ADD_ACC), BANK_EXTERNAL, 0, 0), 0, 0);
    op.ext_stream = 3'd7;
    ops.push_back(op);
  endfunction

  task automatic external();
    instr_t ops [$];
    logic [23:0] coef [4];
    int first;
    int banks [8];
    int s;
    tb_rvb_lane.reset_and_clear();
    external_program(ops);
    tb_rvb_lane.load_program(0, ops);
    // the streams of both contexts are 3 to 7 and 0 to 2 (ext_base 3, wrapping)
    moderate_coefs(coef);
    set_context(0, 0, ops.size(), 0, 3, coef);
    set_lfo(0, 0, 16'h2345, 16'h0F00, 1500);
    moderate_coefs(coef);
    set_context(1, 0, ops.size(), 64, 3, coef);
    set_lfo(1, 0, 16'hB000, 16'h0333, 800);
    // read banks that serve this requester in the phase of each tap; the fourth pair's phase
    // has no bank for it, so that pair misses, and so does the single tap of stream 0, whose
    // ring lies in a bank of another requester
    banks = '{2, 1, 0, 3, 3, 1, 1, 0};
    first = tb_rvb_lane.frame_now() + 1;
    for (int i = 0; i < 8; i++) begin
      s = (3 + i) % 8;
      tb_rvb_lane.crossbar.configure(s, i != 7, first - 1, i == 0 ? 1 : 2, banks[i]);
      tb_rvb_lane.model.enable_stream(POSITION, s, first - 1, i == 0 ? 1 : 2, banks[i]);
      // streams that no node writes play what the line cache holds
      if (i != 6)
        for (int n = 1; n < 64; n++) begin
          tb_rvb_lane.crossbar.samples[s][n] = random_sample();
          tb_rvb_lane.model.ext_samples[POSITION][s][n] = tb_rvb_lane.crossbar.samples[s][n];
        end
    end
    tb_rvb_lane.model.ext_enabled[POSITION][2] = 0;
    for (int f = first; f < first + 5; f++)
      plan_inputs(f, 2);
    tb_rvb_lane.start_lane();
    tb_rvb_lane.wait_frame(first + 4, 3000);
    check(tb_rvb_lane.crossbar.misses > 0 && tb_rvb_lane.crossbar.hits > 0,
          "the crossbar stand-in saw no miss or no hit");
    finish(8'h0, "external");
  endtask

  // sample streams: drops, duplicates, underrun, and a full output FIFO

  // every context puts out both of its input registers
  function automatic void stream_program(ref instr_t ops [$]);
    instr_t op;
    ops.delete();
    ops.push_back(with_out(with_mac(nop(), 0, MUL_INPUT, 0, ADD_ZERO), 0, 0));
    op = with_out(with_mac(nop(), 1, MUL_INPUT, 1, ADD_ZERO), 1, 1);
    op.in_chan = 1;
    ops.push_back(op);
  endfunction

  task automatic streams();
    instr_t ops [$];
    logic [23:0] coef [4];
    int first;
    tb_rvb_lane.reset_and_clear();
    stream_program(ops);
    tb_rvb_lane.load_program(0, ops);
    coef = '{COEF_MINUS_ONE, COEF_MINUS_ONE, 0, 0};
    for (int k = 0; k < CONTEXTS; k++)
      set_context(k, 0, 2, 0, 0, coef);
    // words sent while the run request is low are dropped and counted
    first = tb_rvb_lane.frame_now() + 3;
    plan_inputs(first - 2, 16);
    tb_rvb_lane.align_frame();
    tb_rvb_lane.wait_frame(first - 2, 2000);
    tb_rvb_lane.expect_reg(LANE_DROPPED, 32'hFFFF_FFFF, 32'd32, "words while stopped");
    // from here some registers get no word and others two, one of them late in the frame
    for (int f = first - 1; f < first + 4; f++)
      plan_inputs(f, 16);
    for (int f = first; f < first + 4; f++) begin
      tb_rvb_lane.input_stream.plan(f, 70 + f % 3, 5, 1, 32'h5555_0000 + 32'(f));
      tb_rvb_lane.input_stream.plan(f, 23_930, 0, 0, 32'hAAAA_0000 + 32'(f));
      // a second word for every register, which must not replace the first
      for (int k = 0; k < CONTEXTS; k++)
        for (int c = 0; c < 2; c++)
          if (f < first + 3)
            tb_rvb_lane.input_stream.plan(f, 5000 + 7 * (2 * k + c), k, c, random32());
    end
    tb_rvb_lane.input_stream.planned = tb_rvb_lane.input_stream.planned.find() with
        (!(item.frame == first + 1 && item.k == 10));
    early_start(first);
    // nothing fetched through the second frame: the FIFO keeps its first eight words
    tb_rvb_lane.wait_frame(first, 20_000);
    tb_rvb_lane.drain_outputs("streams, first frame");
    tb_rvb_lane.output_stream.enable = 0;
    tb_rvb_lane.keep_outputs[first + 1] = 8;
    tb_rvb_lane.wait_frame(first + 1, 20_000);
    check(tb_rvb_lane.out_valid, "the output FIFO is empty while nothing is fetched");
    tb_rvb_lane.output_stream.enable = 1;
    tb_rvb_lane.wait_frame(first + 1, 23_960);
    tb_rvb_lane.expect_reg(LANE_DROPPED, 32'hFFFF_FFFF, 32'(tb_rvb_lane.model.dropped[POSITION]),
                           "dropped words");
    tb_rvb_lane.lane_write(LANE_DROPPED, 32'h0);
    tb_rvb_lane.model.dropped[POSITION] = 0;
    tb_rvb_lane.wait_frame(first + 2, 1000);
    tb_rvb_lane.expect_flags(8'h10, "streams after the overflow");
    tb_rvb_lane.lane_write(LANE_FLAGS, 32'h10);
    tb_rvb_lane.wait_frame(first + 3, 3000);
    finish(8'h0, "streams");
  endtask

  // reset in mid-traffic, an access in the first cycle after it, and the clear engine

  function automatic void sum_program(ref instr_t ops [$]);
    instr_t op;
    ops.delete();
    for (int b = 0; b < LOCAL_BANKS; b++)
      for (int j = 0; j < 8; j++) begin
        op = with_mac(op_tap(b, j), 0, MUL_TAP, 0, ADD_ACC);
        op.stride = 4'd8;
        op.loop_begin = j == 0;
        op.loop_end = j == 7;
        op.loop_count = 8'd255;
        op.out_en = j == 7;
        ops.push_back(op);
      end
  endfunction

  task automatic resets();
    instr_t ops [$];
    logic [23:0] coef [4];
    logic [31:0] data;
    int first;
    int at_cycle;
    tb_rvb_lane.reset_and_clear();
    workload_program(ops);
    tb_rvb_lane.load_program(0, ops);
    sum_program(ops);
    tb_rvb_lane.load_program(200, ops);
    for (int k = 0; k < 4; k++) begin
      moderate_coefs(coef);
      set_context(k, 0, 6000, 512 * k, 2 * k, coef);
      set_lfo(k, 0, draw_below(65536), draw_below(4096), draw_below(64));
      tb_rvb_lane.crossbar.configure(2 * k + 1, 1, tb_rvb_lane.frame_now(), 1, 0);
      tb_rvb_lane.model.enable_stream(POSITION, 2 * k + 1, tb_rvb_lane.frame_now(), 1, 0);
    end
    first = tb_rvb_lane.frame_now() + 1;
    for (int f = first; f < first + 2; f++)
      plan_inputs(f, 4);
    tb_rvb_lane.start_lane();
    // reset somewhere in a busy stretch of the second frame, with an access in flight
    at_cycle = 3000 + random_below(15000);
    tb_rvb_lane.wait_frame(first + 1, at_cycle);
    fork
      tb_rvb_lane.lane_read(tb_rvb_lane.context_offset(1, FIELD_COEF), data);
    join_none
    tb_rvb_lane.wait_cycles(1 + random_below(3));
    note($sformatf("reset at frame cycle %0d", tb_rvb_lane.frame_cycle));
    // an access in the first cycle after reset, and a run request set during the clear
    tb_rvb_lane.lane_reset(16, 1);
    check(tb_rvb_lane.bus.lost, "the access in flight was not cut by the reset");
    tb_rvb_lane.wait_cycles(4);
    check(tb_rvb_lane.bus.first_answer == 32'h4,
          $sformatf("control reads %08h in the first cycle after reset",
                    tb_rvb_lane.bus.first_answer));
    fork
      tb_rvb_lane.wait_clear();
      begin
        tb_rvb_lane.lane_write(LANE_CONTROL, 32'h1);
        tb_rvb_lane.expect_reg(LANE_CONTROL, 32'hFFFF_FFFF, 32'h5, "run request during the clear");
        tb_rvb_lane.align_frame();
        tb_rvb_lane.wait_cycles(10);
        check(!tb_rvb_lane.running, "the lane runs before its clear has ended");
        for (int k = 0; k < CONTEXTS; k += 3)
          for (int f = 0; f < 15; f++)
            tb_rvb_lane.expect_reg(tb_rvb_lane.context_offset(k, f), 32'hFFFF_FFFF, 0,
                                   $sformatf("context %0d field %0d after reset", k, f));
        tb_rvb_lane.expect_reg(LANE_POINTER, 32'hFFFF_FFFF, 0, "pointer after reset");
        tb_rvb_lane.expect_reg(LANE_FLAGS, 32'hFFFF_FFFF, 0, "flags after reset");
      end
    join
    check(!tb_rvb_lane.out_valid, "output words survived the reset");
    // the run request acts at the first boundary after the clear; every bank reads zero
    moderate_coefs(coef);
    coef[0] = COEF_MINUS_ONE;
    set_context(0, 200, 6 * 2048, 0, 0, coef);
    tb_rvb_lane.model.write_context(POSITION, 0, FIELD_ENABLE, 1);
    first = tb_rvb_lane.frame_now() + 1;
    tb_rvb_lane.plan_run(1, first, 1);
    tb_rvb_lane.align_frame();
    tb_rvb_lane.wait_cycles(5);
    check(tb_rvb_lane.running, "the run request set during the clear did not act");
    tb_rvb_lane.wait_frame(first, 12_400);
    // a second reset cuts the clear engine short, which then starts again
    tb_rvb_lane.stop_lane();
    tb_rvb_lane.wait_frame(first + 1, 200);
    tb_rvb_lane.drain_outputs("reset, zero banks");
    tb_rvb_lane.expect_flags(8'h0, "reset, zero banks");
    tb_rvb_lane.lane_reset(16);
    tb_rvb_lane.wait_cycles(700);
    tb_rvb_lane.lane_reset(16);
    tb_rvb_lane.wait_clear();
    finish(8'h0, "reset");
  endtask

  // random programs over every context, with a new seed each run

  task automatic random_programs();
    instr_t ops [$];
    instr_t op;
    instr_t previous;
    logic [23:0] coef [4];
    int first;
    program_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(random32()) << 20);
    tb_rvb_lane.reset_and_clear();
    previous = nop();
    for (int a = 0; a < PROGRAM_WORDS; a++) begin
      op = random_op(previous.tap_bank < LOCAL_BANKS && a % 64 != 0, 1, 15);
      op.out_en = a % 16 == 0 || a % 16 == 12;
      op.out_chan = 1'(draw_below(2));
      op.interp = op.interp && a % 16 != 3;
      if (a % 16 == 3) begin
        op.loop_begin = 1;
        op.loop_count = 8'(draw_below(40));
      end
      op.loop_end = a % 16 == 3 + draw_below(10);
      ops.push_back(op);
      previous = op;
    end
    tb_rvb_lane.load_program(0, ops);
    for (int k = 0; k < CONTEXTS; k++) begin
      moderate_coefs(coef);
      set_context(k, 64 * draw_below(8), 1 + draw_below(1500), draw_below(2048), 0, coef);
      if (draw_below(4) == 0)
        tb_rvb_lane.context_write(k, FIELD_ENABLE, 0);
      set_lfo(k, 0, draw_below(65536), draw_below(65536), draw_below(2048));
      set_lfo(k, 1, draw_below(65536), draw_below(65536), draw_below(2048));
    end
    first = tb_rvb_lane.frame_now() + 1;
    for (int f = first; f < first + 3; f++)
      plan_inputs(f, CONTEXTS);
    tb_rvb_lane.start_lane();
    fork
      background_reads(first + 2);
    join_none
    tb_rvb_lane.wait_frame(first + 2, 5000);
    finish(8'h0, "random");
  endtask

endmodule
