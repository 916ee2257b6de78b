module tb_tests_lane;
  import bench_pkg::*;

  typedef struct {
    longint      key;
    int          frame;
    int          cycle;
    int          lane;
    int          k;
    int          channel;
    logic [31:0] sample;
  } planned_t;

  planned_t planned [$];
  localparam int PLAN_FRAMES = 64;
  bit running_plan [MAX_LANES][PLAN_FRAMES];
  bit request_plan [MAX_LANES][PLAN_FRAMES];
  int lanes;

  // lanes that run the register checks
  int register_lanes;

  task automatic start();
    tb_becrux_rvb.reset_and_clear();
    lanes = tb_becrux_rvb.lanes;
    register_lanes = lanes;
    tb_becrux_rvb.model.reset_all(lanes);
    tb_becrux_rvb.sample_out.clear();
    planned.delete();
    clear_plan();
  endtask

  function automatic void clear_plan();
    planned.delete();
    for (int l = 0; l < MAX_LANES; l++)
      for (int f = 0; f < PLAN_FRAMES; f++) begin
        running_plan[l][f] = 0;
        request_plan[l][f] = 0;
      end
  endfunction

  function automatic logic [31:0] random_sample(int bits);
    logic [31:0] value;
    value = random32();
    if (bits >= 32)
      return value;
    return 32'($signed(value) >>> (32 - bits));
  endfunction

  function automatic void plan_input(int frame, int cycle, int lane, int k, int channel,
                                     logic [31:0] sample);
    planned_t word;
    word.key = longint'(frame) * FRAME_CYCLES + longint'(cycle);
    word.frame = frame;
    word.cycle = cycle;
    word.lane = lane;
    word.k = k;
    word.channel = channel;
    word.sample = sample;
    planned.push_back(word);
  endfunction

  function automatic void schedule_inputs();
    logic [31:0] junk;
    planned.sort() with (item.key);
    foreach (planned[i]) begin
      junk = random32();
      tb_becrux_rvb.sample_in.schedule(frame_start_cycle(planned[i].frame)
                                       + longint'(planned[i].cycle),
                                       {junk[23:0], planned[i].lane[2:0], planned[i].channel[0],
                                        planned[i].k[3:0], planned[i].sample});
    end
  endfunction

  // one word for every context and channel of every running lane
  function automatic void plan_frame_inputs(int frame, int contexts, int bits);
    int cycle;
    cycle = 1000;
    for (int k = 0; k < contexts; k++)
      for (int c = 0; c < 2; c++)
        for (int l = 0; l < lanes; l++) begin
          plan_input(frame, cycle, l, k, c, random_sample(bits));
          cycle += 7;
        end
  endfunction

  function automatic void model_frame(int frame);
    for (int l = 0; l < lanes; l++) begin
      foreach (planned[i])
        if (planned[i].frame == frame && planned[i].lane == l)
          tb_becrux_rvb.model.stage_input(l, planned[i].k, planned[i].channel, planned[i].sample);
      tb_becrux_rvb.model.run_frame(l, int'(tb_becrux_rvb.frame_number(frame)),
                                    running_plan[l][frame], request_plan[l][frame]);
    end
  endfunction

  // run request written in the frame before from_frame, after the words of that frame,
  // or with early set, before them
  task automatic set_running(input int lane, input bit run, input int from_frame,
                             input bit early = 0);
    for (int f = from_frame - int'(early); f < PLAN_FRAMES; f++)
      if (f >= 0)
        request_plan[lane][f] = run;
    tb_becrux_rvb.lane_write(lane, LANE_CONTROL, {31'b0, run});
    check(core_cycle < frame_start_cycle(from_frame) - 100,
          $sformatf("run request of lane %0d landed too close to the start of frame %0d", lane,
                    from_frame));
    for (int f = from_frame; f < PLAN_FRAMES; f++)
      running_plan[lane][f] = run;
  endtask

  // pointer in use in this frame, after the model has run it
  task automatic check_pointer(input int lane, input string what);
    tb_becrux_rvb.regs.expect_read(lane_reg(lane, LANE_POINTER), 32'h7FF,
                                   32'(tb_becrux_rvb.model.pointer[lane]),
                                   $sformatf("%s: lane %0d delay pointer", what, lane));
  endtask

  // fields that already hold the value, as after reset, are not written again
  task automatic set_context(input int lane, input int k, input int entry, input int length,
                             input int base, input logic [23:0] coef [4]);
    if (tb_becrux_rvb.model.ctx_entry[lane][k] != 9'(entry))
      tb_becrux_rvb.context_write(lane, k, FIELD_ENTRY, 32'(entry));
    if (tb_becrux_rvb.model.ctx_length[lane][k] != 15'(length))
      tb_becrux_rvb.context_write(lane, k, FIELD_LENGTH, 32'(length));
    if (tb_becrux_rvb.model.ctx_base[lane][k] != 11'(base))
      tb_becrux_rvb.context_write(lane, k, FIELD_BASE, 32'(base));
    for (int c = 0; c < 4; c++)
      if (tb_becrux_rvb.model.ctx_coef[lane][k][c] != coef[c])
        tb_becrux_rvb.context_write(lane, k, FIELD_COEF + c, {8'b0, coef[c]});
    tb_becrux_rvb.context_write(lane, k, FIELD_ENABLE, 1);
  endtask

  task automatic expect_flags(input int lane, input logic [7:0] mask, input logic [7:0] value,
                              input string what);
    tb_becrux_rvb.regs.expect_read(lane_reg(lane, LANE_FLAGS), {24'b0, mask}, {24'b0, value},
                                   $sformatf("%s: lane %0d sticky flags", what, lane));
  endtask

  // flags of the model; the drop flags, which the model does not see, are set by the tests
  task automatic expect_model_flags(input int lane, input logic [7:0] mask, input string what);
    expect_flags(lane, mask, tb_becrux_rvb.model.flags[lane], what);
  endtask

  task automatic clear_flags(input int lane, input logic [7:0] bits);
    tb_becrux_rvb.lane_write(lane, LANE_FLAGS, {24'b0, bits});
    tb_becrux_rvb.model.flags[lane] &= ~bits;
  endtask

  task automatic expect_model_status(input int lane, input string what);
    tb_becrux_rvb.regs.expect_read(lane_reg(lane, LANE_CORRECTED), 32'hFFFF,
                                   32'(tb_becrux_rvb.model.corrected[lane]),
                                   $sformatf("%s: lane %0d corrected errors", what, lane));
    tb_becrux_rvb.regs.expect_read(lane_reg(lane, LANE_UNCORRECTABLE), 32'hFFFF,
                                   32'(tb_becrux_rvb.model.uncorrectable[lane]),
                                   $sformatf("%s: lane %0d uncorrectable errors", what, lane));
    tb_becrux_rvb.regs.expect_read(lane_reg(lane, LANE_DROPPED), 32'hFFFF,
                                   32'(tb_becrux_rvb.model.dropped[lane]),
                                   $sformatf("%s: lane %0d dropped words", what, lane));
  endtask

  // blocks of ten slots alternate their tap and node banks, so slot j + 10 reads
  // the bank that slot j writes in the same cycle
  function automatic instr_t collide_op(int j, int bank_a, int bank_b);
    instr_t op;
    int block;
    op = nop();
    block = j / 10;
    op.node_bank = 3'((block % 2 == 0) ? bank_a : bank_b);
    op.tap_bank = 3'((block % 2 == 0) ? bank_b : bank_a);
    op.node_offset = 11'(j);
    if (block == 0)
      op.tap_offset = 11'(j + 31);
    else if (j % 10 != 0 && j % 3 == 1)
      op.tap_offset = 11'(j - 11);
    else if (j % 3 == 0)
      op.tap_offset = 11'(j - 10);
    else
      op.tap_offset = 11'(j - 9);
    op.mul_src = MUL_INPUT;
    op.in_chan = 1'(j % 2);
    op.coef_sel = 2'(j % 4);
    op.add_src = ADD_TAP;
    op.acc_we = 1;
    op.acc_dst = 2'(j % 4);
    op.node_acc = 2'(j % 4);
    op.out_en = (j % 6 == 0);
    op.out_chan = 1'(j % 2);
    return op;
  endfunction

  // the body's forty nodes of one context, read back after it in the same frame and
  // summed into accumulator 3 at a quarter, then output
  function automatic void readback_program(ref instr_t ops [$], input int bank_a,
                                           input int bank_b);
    instr_t op;
    int banks [4];
    int offsets [4];
    banks = '{bank_a, bank_a, bank_b, bank_b};
    offsets = '{0, 20, 10, 30};
    op = nop();
    op.acc_we = 1;
    op.acc_dst = 3;
    ops.push_back(op);
    for (int r = 0; r < 4; r++) begin
      op = nop();
      op.tap_bank = 3'(banks[r]);
      op.tap_offset = 11'(offsets[r]);
      op.stride = 1;
      op.mul_src = MUL_TAP;
      op.coef_sel = 1;
      op.add_src = ADD_ACC;
      op.acc_dst = 3;
      op.acc_we = 1;
      op.loop_begin = (r == 0);
      op.loop_count = 9;
      op.loop_end = (r == 3);
      ops.push_back(op);
    end
    op = nop();
    op.node_acc = 3;
    op.out_en = 1;
    op.out_chan = 1;
    ops.push_back(op);
  endfunction

  // LFO and ext_base fields of every context take values that no slot of the run uses;
  // LFO 0 of one context, which the run uses, is left out
  localparam int SWEPT_FIELDS = 7;
  int swept_field [SWEPT_FIELDS] = '{FIELD_LFO0, FIELD_LFO0 + 1, FIELD_LFO0 + 2, FIELD_LFO1,
                                     FIELD_LFO1 + 1, FIELD_LFO1 + 2, FIELD_EXT_BASE};

  function automatic logic [31:0] field_mask(int field);
    case (field)
      FIELD_EXT_BASE: return 32'h7;
      FIELD_LFO0 + 2, FIELD_LFO1 + 2: return 32'h7FF;
      default: return 32'hFFFF;
    endcase
  endfunction

  function automatic logic [31:0] model_field(int lane, int k, int field);
    case (field)
      FIELD_EXT_BASE: return 32'(tb_becrux_rvb.model.ctx_ext_base[lane][k]);
      FIELD_LFO0, FIELD_LFO1: return 32'(tb_becrux_rvb.model.lfo_phase[lane][k][(field - FIELD_LFO0) / 3]);
      FIELD_LFO0 + 1, FIELD_LFO1 + 1: return 32'(tb_becrux_rvb.model.lfo_rate[lane][k][(field - FIELD_LFO0) / 3]);
      default: return 32'(tb_becrux_rvb.model.lfo_depth[lane][k][(field - FIELD_LFO0) / 3]);
    endcase
  endfunction

  // The writes land before the serial LFO unit's visits at the frame end, and the reads
  // follow the model's frame, so both see the rates and phases that the lane uses. One
  // lane's 112 fields take up to 12,000 cycles at 10 plus 6 clk_reg edges an access.
  task automatic sweep_fields(input bit reading, input int lane, input int kept_context,
                              input string what);
    int frame;
    frame = tb_becrux_rvb.frame_index_now();
    for (int k = 0; k < CONTEXTS; k++)
      for (int i = 0; i < SWEPT_FIELDS; i++) begin
        if (k == kept_context && swept_field[i] >= FIELD_LFO0 && swept_field[i] < FIELD_LFO1)
          continue;
        if (reading)
          tb_becrux_rvb.regs.expect_read(context_reg(lane, k, swept_field[i]),
                                         field_mask(swept_field[i]),
                                         model_field(lane, k, swept_field[i]),
                                         $sformatf("%s: lane %0d context %0d field %0d", what,
                                                   lane, k, swept_field[i]));
        else
          tb_becrux_rvb.context_write(lane, k, swept_field[i],
                                      random32() & field_mask(swept_field[i]));
      end
    check(tb_becrux_rvb.frame_index_now() == frame && tb_becrux_rvb.frame_cycle_now() < 23800,
          $sformatf("%s: field sweep ran into the frame end", what));
  endtask

  // bank collisions in contexts 0 to 4 of every lane: context 0, a six-slot loop body
  // that ends on bank 3, then one operand slot; contexts 1 and 2 the forty-slot body;
  // contexts 3 and 4 read the body's nodes back
  task automatic collide_load();
    instr_t head [$];
    instr_t body [$];
    instr_t readback [$];
    instr_t op;
    logic [23:0] coef [4];

    for (int k = 0; k < 6; k++) begin
      op = nop();
      op.tap_bank = 3'((k % 2 == 0) ? 1 : 3);
      op.node_bank = 3'((k % 2 == 0) ? 3 : 1);
      op.tap_offset = 11'((k % 2 == 0) ? k + 2 : k);
      op.node_offset = 11'(k);
      op.stride = 6;
      op.mul_src = MUL_INPUT;
      op.in_chan = 1'(k % 2);
      op.coef_sel = 2'(k % 4);
      op.add_src = ADD_TAP;
      op.acc_we = 1;
      op.acc_dst = 2'(k % 4);
      op.node_acc = 2'(k % 4);
      op.out_en = (k == 0);
      op.loop_begin = (k == 0);
      op.loop_count = 5;
      op.loop_end = (k == 5);
      head.push_back(op);
    end
    op = nop();
    op.tap_bank = 5;
    op.node_bank = 3;
    op.node_offset = 40;
    op.mul_src = MUL_ACC;
    op.mul_acc = 1;
    op.coef_sel = 2;
    op.acc_dst = 2;
    op.acc_we = 1;
    op.node_acc = 2;
    op.out_en = 1;
    op.out_chan = 1;
    head.push_back(op);
    for (int j = 0; j < 40; j++)
      body.push_back(collide_op(j, 2, 3));
    readback_program(readback, 2, 3);

    coef[0] = 24'hC00000;
    coef[1] = 24'h200000;
    coef[2] = COEF_MINUS_ONE;
    coef[3] = 24'h5A5A5A;
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.load_program(l, 64, head);
      tb_becrux_rvb.load_program(l, 128, body);
      tb_becrux_rvb.load_program(l, 180, readback);
      set_context(l, 0, 64, 37, 0, coef);
      set_context(l, 1, 128, 40, 512, coef);
      set_context(l, 2, 128, 40, 1024, coef);
      set_context(l, 3, 180, 42, 512, coef);
      set_context(l, 4, 180, 42, 1024, coef);
    end
  endtask

  // after the model has run frame f of three: pointers, context 0 off for frame 2, and
  // lane 0's field sweep written in frame 1 and read in frame 2
  task automatic collide_frame(input int f, input int kept_context, input string what);
    if (f == 1 || f == 3)
      for (int l = 0; l < lanes; l++)
        check_pointer(l, what);
    // context 0 off for one frame moves every later slot
    if (f == 1 || f == 2)
      for (int l = 0; l < lanes; l++)
        tb_becrux_rvb.context_write(l, 0, FIELD_ENABLE, (f == 2) ? 1 : 0);
    if (f == 1 || f == 2)
      sweep_fields(f == 2, 0, kept_context, what);
  endtask

  // words for contexts 0 to 2 of every lane, and for context k of the other programs
  function automatic void collide_inputs(int frame, int k, int bits);
    int cycle;
    cycle = 1000;
    for (int c = 0; c < ((k >= 0) ? 4 : 3); c++)
      for (int channel = 0; channel < 2; channel++)
        for (int l = 0; l < lanes; l++) begin
          plan_input(frame, cycle, l, (c == 3) ? k : c, channel, random_sample(bits));
          cycle += 7;
        end
  endfunction

  task automatic bank_collide();
    int frames;

    start();
    frames = 3;
    collide_load();
    tb_becrux_rvb.align_frames();
    tb_becrux_rvb.shorten_frame_zero(300);
    for (int f = 1; f <= frames; f++)
      collide_inputs(f, -1, 26);
    schedule_inputs();
    for (int l = 0; l < lanes; l++)
      set_running(l, 1, 1);

    for (int f = 1; f <= frames; f++) begin
      tb_becrux_rvb.wait_frame(f, (f == frames) ? 2000 : 6000);
      model_frame(f);
      collide_frame(f, -1, "bank_collide");
    end
    tb_becrux_rvb.compare_outputs("bank_collide", 1, frames);
    for (int l = 0; l < lanes; l++) begin
      expect_flags(l, 8'b1110_0111, 8'b0, "bank_collide");
      expect_model_status(l, "bank_collide");
    end
  endtask

  // slots 0 to 2 write bank 4 and slots 10 to 12 read it, so those writes wait in the
  // write buffer. Slots 20 to 29 then write bank 2 and slots 30 to 39 read it. The ten
  // bank 2 writes fit only if the bank 4 writes have retired in slots 13 to 19, because
  // the buffer has twelve entries.
  localparam int HELD_BANK = 4;
  localparam int BURST_BANK = 2;
  localparam int HELD_WRITES = 3;
  localparam int BURST_WRITES = 10;

  function automatic instr_t looped(instr_t op, int count);
    op.loop_begin = 1;
    op.loop_end = 1;
    op.loop_count = 8'(count - 1);
    op.stride = 1;
    return op;
  endfunction

  function automatic void burst_program(ref instr_t ops [$]);
    instr_t op;

    // held writes and their reads
    op = nop();
    op.node_bank = 3'(HELD_BANK);
    op.mul_src = MUL_INPUT;
    op.in_chan = 0;
    op.coef_sel = 0;
    op.add_src = ADD_ACC;
    op.acc_dst = 0;
    op.acc_we = 1;
    op.node_acc = 0;
    ops.push_back(looped(op, HELD_WRITES));
    ops.push_back(looped(nop(), 10 - HELD_WRITES));
    op = nop();
    op.tap_bank = 3'(HELD_BANK);
    ops.push_back(looped(op, HELD_WRITES));
    ops.push_back(looped(nop(), 10 - HELD_WRITES));

    // burst and its reads
    op = nop();
    op.node_bank = 3'(BURST_BANK);
    op.mul_src = MUL_INPUT;
    op.in_chan = 1;
    op.coef_sel = 1;
    op.add_src = ADD_ACC;
    op.acc_dst = 0;
    op.acc_we = 1;
    op.node_acc = 0;
    ops.push_back(looped(op, BURST_WRITES));
    op = nop();
    op.tap_bank = 3'(BURST_BANK);
    ops.push_back(looped(op, BURST_WRITES));

    // every word read back and output, one every four slots
    for (int r = 0; r < 2; r++) begin
      op = nop();
      op.tap_bank = 3'((r == 0) ? BURST_BANK : HELD_BANK);
      op.stride = 1;
      op.add_src = ADD_TAP;
      op.acc_dst = 1;
      op.acc_we = 1;
      op.node_acc = 1;
      op.out_en = 1;
      op.out_chan = 1'(r);
      op.loop_begin = 1;
      op.loop_count = 8'(((r == 0) ? BURST_WRITES : HELD_WRITES) - 1);
      ops.push_back(op);
      ops.push_back(nop());
      ops.push_back(nop());
      op = nop();
      op.loop_end = 1;
      ops.push_back(op);
    end
  endfunction

  // one running frame, fed by words of frame 0
  task automatic wb_burst();
    instr_t ops [$];
    logic [23:0] coef [4];
    int slots;
    int first;

    start();
    burst_program(ops);
    slots = 40 + 4 * (BURST_WRITES + HELD_WRITES);
    coef = '{COEF_HALF, 24'hC00000, 24'h0, 24'h0};
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.load_program(l, 0, ops);
      set_context(l, 0, 0, slots, 100, coef);
    end

    tb_becrux_rvb.align_frames();
    tb_becrux_rvb.shorten_frame_zero(400);
    for (int l = 0; l < lanes; l++)
      set_running(l, 1, 1, 1);
    first = int'(core_cycle - frame_start_cycle(0)) + 20;
    for (int l = 0; l < lanes; l++)
      for (int c = 0; c < 2; c++)
        plan_input(0, first + 8 * l + 4 * c, l, 0, c, random_sample(24));
    schedule_inputs();
    model_frame(0);

    tb_becrux_rvb.wait_frame(1, 1000);
    model_frame(1);
    tb_becrux_rvb.compare_outputs("wb_burst", 1, 1);

    // a lost write reads as the cleared word, so no word may be zero
    foreach (tb_becrux_rvb.model.expected[i])
      check(tb_becrux_rvb.model.expected[i][31:0] != 0,
            $sformatf("wb_burst: the model expects a zero word from lane %0d",
                      tb_becrux_rvb.model.expected[i][39:37]));
    for (int l = 0; l < lanes; l++) begin
      expect_model_flags(l, 8'hFF, "wb_burst");
      expect_model_status(l, "wb_burst");
    end
  endtask

  // allpass n of the chain in accumulators x and y: slot a forms v = x + g T into x and
  // writes it to bank z, slot b forms T - g v into y and writes v to bank w, so each
  // line is kept in two banks and no slot taps the bank it writes
  function automatic void allpass(ref instr_t ops [$], input int slot_a, input int slot_b,
                                  input int x, input int y, input int bank_w, input int bank_z,
                                  input int offset, input int delay);
    instr_t op;
    op = nop();
    op.tap_bank = 3'(bank_w);
    op.tap_offset = 11'(offset + delay);
    op.node_bank = 3'(bank_z);
    op.node_offset = 11'(offset);
    op.mul_src = MUL_TAP;
    op.coef_sel = 0;
    op.add_src = ADD_ACC;
    op.acc_dst = 2'(x);
    op.acc_we = 1;
    op.node_acc = 2'(x);
    ops[slot_a] = op;

    op = nop();
    op.tap_bank = 3'(bank_z);
    op.tap_offset = 11'(offset + delay);
    op.node_bank = 3'(bank_w);
    op.node_offset = 11'(offset);
    op.mul_src = MUL_ACC;
    op.mul_acc = 2'(x);
    op.coef_sel = 1;
    op.add_src = ADD_TAP;
    op.acc_dst = 2'(y);
    op.acc_we = 1;
    op.node_acc = 2'(x);
    ops[slot_b] = op;
  endfunction

  // The datapath programs run in the frames of the bank collisions, from context 5: in
  // both lanes two interleaved allpass chains, and in lane 0 idle runs that fill the
  // frame up to a modulated pair that the frame end cuts. Lane 1 echoes the words of
  // contexts 6 to 15.
  task automatic datapath();
    instr_t chain [$];
    instr_t filler [$];
    instr_t pair [$];
    instr_t echo [$];
    instr_t op;
    logic [23:0] coef [4];
    logic [23:0] echo_coef [4];
    int frames;
    int period;
    int slot;
    int chain_length;
    int chain_context;
    int pair_context;
    int banks_w [4];
    int banks_z [4];
    int delays [4];
    int first;
    int slots_before;

    start();
    frames = 3;
    period = 2 * (lanes + 1);
    chain_context = 5;
    echo_coef = '{COEF_MINUS_ONE, 24'h0, 24'h0, 24'h0};
    collide_load();

    // ramp: one looped slot with stride 1 fills bank 3, offsets 1000 to 1255
    op = nop();
    op.node_bank = 3;
    op.node_offset = 1000;
    op.stride = 1;
    op.mul_src = MUL_INPUT;
    op.coef_sel = 3;
    op.add_src = ADD_ACC;
    op.acc_dst = 0;
    op.acc_we = 1;
    op.node_acc = 0;
    op.loop_begin = 1;
    op.loop_end = 1;
    op.loop_count = 255;
    chain.push_back(op);

    // chain inputs
    op = nop();
    op.mul_src = MUL_INPUT;
    op.in_chan = 0;
    op.coef_sel = 2;
    op.add_src = ADD_ZERO;
    op.acc_dst = 0;
    op.acc_we = 1;
    chain.push_back(op);
    op.in_chan = 1;
    op.coef_sel = 3;
    op.acc_dst = 2;
    chain.push_back(op);
    chain.push_back(nop());

    // four allpasses per chain, left in accumulators 0 and 1, right in 2 and 3
    banks_w = '{0, 2, 4, 0};
    banks_z = '{1, 3, 5, 1};
    delays = '{1, 2, 1, 1};
    for (int n = 0; n < 4; n++)
      for (int s = 0; s < 5; s++)
        chain.push_back(nop());
    for (int n = 0; n < 4; n++) begin
      slot = 4 + 5 * n;
      allpass(chain, slot, slot + 3, (n % 2 == 0) ? 0 : 1, (n % 2 == 0) ? 1 : 0, banks_w[n],
              banks_z[n], 10 + 20 * n, delays[n]);
      allpass(chain, slot + 1, slot + 4, (n % 2 == 0) ? 2 : 3, (n % 2 == 0) ? 3 : 2, banks_w[n],
              banks_z[n], 300 + 20 * n, delays[n]);
    end

    // outputs, then the node that the pair at the frame end wrote in the last frame
    op = nop();
    op.node_acc = 0;
    op.out_en = 1;
    op.out_chan = 0;
    chain.push_back(op);
    op.node_acc = 2;
    op.out_chan = 1;
    chain.push_back(op);
    op = nop();
    op.tap_bank = 4;
    op.tap_offset = 8;
    op.mul_src = MUL_TAP;
    op.coef_sel = 2;
    op.add_src = ADD_ZERO;
    op.acc_dst = 3;
    op.acc_we = 1;
    op.node_acc = 3;
    op.out_en = 1;
    chain.push_back(op);

    // accumulator 3 as an operand one, two and three slots after that write
    for (int d = 1; d <= 3; d++) begin
      op = nop();
      op.mul_src = MUL_ACC;
      op.mul_acc = 3;
      op.coef_sel = 1;
      op.add_src = ADD_ZERO;
      op.acc_dst = 2'((d == 3) ? 2 : d - 1);
      op.acc_we = 1;
      op.node_acc = op.acc_dst;
      op.out_en = 1;
      op.out_chan = 1'(d % 2);
      chain.push_back(op);
    end
    chain_length = chain.size() + 255;

    // sixteen idle slots looped 256 times
    for (int i = 0; i < 16; i++) begin
      op = nop();
      op.loop_begin = (i == 0);
      op.loop_count = 255;
      op.loop_end = (i == 15);
      filler.push_back(op);
    end

    // modulated pair repeated until the frame cuts it, so the last pair spans the wrap
    op = nop();
    op.tap_bank = 3;
    op.tap_offset = 1100;
    op.lfo_sel = 1;
    op.loop_begin = 1;
    op.loop_count = 255;
    pair.push_back(op);
    op = nop();
    op.tap_bank = 3;
    op.interp = 1;
    op.mul_src = MUL_TAP;
    op.coef_sel = 2;
    op.add_src = ADD_ZERO;
    op.acc_dst = 3;
    op.acc_we = 1;
    op.node_acc = 3;
    op.node_bank = 4;
    op.node_offset = 7;
    op.loop_end = 1;
    pair.push_back(op);

    coef[0] = COEF_HALF;
    coef[1] = 24'hC00000;
    coef[2] = COEF_MINUS_ONE;
    coef[3] = 24'h600000;
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.load_program(l, 0, chain);
      set_context(l, chain_context, 0, chain_length, 100, coef);
    end

    // lane 0 fills the frame: filler runs up to 300 slots before the end, then the pair
    // context; the bank collisions before the chain take 210 slots
    tb_becrux_rvb.load_program(0, 200, filler);
    tb_becrux_rvb.load_program(0, 220, pair);
    slot = 210 + chain_length;
    pair_context = chain_context + 1;
    while (slot < FRAME_CYCLES - 300 - period) begin
      int length;
      slot = ((slot + period - 1) / period) * period;
      length = (FRAME_CYCLES - 300) - slot;
      if (length > 4096)
        length = 4096;
      set_context(0, pair_context, 200, length, 0, coef);
      slot += length;
      pair_context++;
    end
    set_context(0, pair_context, 220, 600, 100, coef);
    tb_becrux_rvb.context_write(0, pair_context, FIELD_LFO0 + 1, 32'h0731);
    tb_becrux_rvb.context_write(0, pair_context, FIELD_LFO0 + 2, 32'd40);
    tb_becrux_rvb.context_write(0, pair_context, FIELD_LFO0, 32'h1234);

    // lane 1 echoes the words of the contexts after the chain, and takes words from frame 0
    echo_program(echo);
    tb_becrux_rvb.load_program(1, 100, echo);
    for (int k = chain_context + 1; k < CONTEXTS; k++)
      set_context(1, k, 100, 2, 0, echo_coef);

    // Frame 0 gets an odd frame number, and frame 2, of the same parity, leaves out the
    // words of echo contexts 8 to 15. Their registers must then read zero while
    // contexts 0 to 7 of the same set get their words.
    tb_becrux_rvb.align_frames();
    if (frame_number_origin % 2 == 0)
      tb_becrux_rvb.align_frames();
    tb_becrux_rvb.shorten_frame_zero(700);
    set_running(1, 1, 1, 1);
    set_running(0, 1, 1);
    first = int'(core_cycle - frame_start_cycle(0)) + 20;
    for (int f = 1; f <= frames; f++)
      collide_inputs(f, chain_context, 24);
    for (int f = 0; f <= 2; f++)
      for (int k = chain_context + 1; k < CONTEXTS; k++)
        for (int c = 0; c < 2; c++)
          if (f != 2 || k < 8)
            plan_input(f, ((f == 0) ? first : 2000) + 8 * k + 4 * c, 1, k, c, random_sample(28));
    schedule_inputs();
    model_frame(0);

    for (int f = 1; f <= frames; f++) begin
      tb_becrux_rvb.wait_frame(f, (f == frames) ? 2000 : 6000);
      model_frame(f);
      // the count register holds the last whole frame, frame 1 while frame 2 runs
      if (f == 1)
        slots_before = tb_becrux_rvb.model.last_slots[0];
      if (f == 1 || f == 3)
        tb_becrux_rvb.regs.expect_read(context_reg(0, pair_context, FIELD_LFO0), 32'hFFFF,
                                       32'(tb_becrux_rvb.model.lfo_phase[0][pair_context][0]),
                                       $sformatf("datapath: LFO phase in frame %0d", f));
      // a phase written mid-frame replaces the next advance
      if (f == 1)
        tb_becrux_rvb.context_write(0, pair_context, FIELD_LFO0, 32'h8F00);
      if (f == 2) begin
        tb_becrux_rvb.regs.expect_read(context_reg(0, pair_context, FIELD_LFO0), 32'hFFFF,
                                       32'(tb_becrux_rvb.model.lfo_phase[0][pair_context][0]),
                                       "datapath: LFO phase in use after a phase write");
        tb_becrux_rvb.regs.expect_read(lane_reg(0, LANE_SLOTS), 32'h7FFF, 32'(slots_before),
                                       "datapath: slots in the last frame");
      end
      // two echo contexts with a length are off for frame 2
      if (f == 1 || f == 2)
        for (int k = 7; k <= 8; k++)
          tb_becrux_rvb.context_write(1, k, FIELD_ENABLE, (f == 2) ? 1 : 0);
      collide_frame(f, pair_context, "datapath");
    end
    tb_becrux_rvb.compare_outputs("datapath", 1, frames);
    expect_flags(0, 8'b1110_0111, 8'b0000_0001, "datapath");
    for (int l = 1; l < lanes; l++)
      expect_flags(l, 8'b1110_0111, 8'b0, "datapath");
    for (int l = 0; l < lanes; l++)
      expect_model_status(l, "datapath");
  endtask

  // every context of every lane turns its two input words round, negated
  function automatic void echo_program(ref instr_t ops [$]);
    instr_t op;
    for (int c = 0; c < 2; c++) begin
      op = nop();
      op.mul_src = MUL_INPUT;
      op.in_chan = 1'(c);
      op.coef_sel = 0;
      op.add_src = ADD_ZERO;
      op.acc_dst = 2'(c);
      op.acc_we = 1;
      op.node_acc = 2'(c);
      op.out_en = 1;
      op.out_chan = 1'(c);
      ops.push_back(op);
    end
  endfunction

  // lane 0 runs throughout, gets one word twice, misses one and meets a stalled
  // output; lane 1 starts late and stops early; any other lane stops after frame 3
  task automatic inputs();
    instr_t ops [$];
    logic [23:0] coef [4];
    logic [31:0] data;
    int frames;
    int contexts;
    int cycle;
    int kept;
    int missing;
    logic [63:0] want [$];
    logic [63:0] got [$];

    start();
    frames = 3;
    contexts = CONTEXTS;
    echo_program(ops);
    coef = '{COEF_MINUS_ONE, 24'h0, 24'h0, 24'h0};
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.load_program(l, 10, ops);
      for (int k = 0; k < contexts; k++)
        set_context(l, k, 10, 2, 0, coef);
    end

    tb_becrux_rvb.align_frames();
    tb_becrux_rvb.shorten_frame_zero(400);
    for (int f = 1; f <= frames; f++) begin
      cycle = 1000;
      for (int k = 0; k < contexts; k++)
        for (int c = 0; c < 2; c++)
          for (int l = 0; l < lanes; l++) begin
            logic [31:0] sample;
            if (l == 0 && f == 2 && k == 3 && c == 1)
              continue;
            sample = random_sample(32);
            // full-scale words, of which the negative one saturates when negated
            if (l == 0 && f == 1 && k == 0)
              sample = (c == 0) ? 32'h8000_0000 : 32'h7FFF_FFFF;
            plan_input(f, cycle, l, k, c, sample);
            cycle += 5;
          end
      if (f == 1)
        plan_input(f, cycle + 50, 0, 1, 0, random_sample(32));
    end
    schedule_inputs();
    for (int l = 0; l < lanes; l++)
      if (l != 1)
        set_running(l, 1, 1);

    // lane 0 runs one frame more, whose output burst meets a stalled sout_ready
    tb_becrux_rvb.sample_out.hold_from = frame_start_cycle(frames + 1);
    tb_becrux_rvb.sample_out.hold_to = frame_start_cycle(frames + 1) + 2000;

    for (int f = 1; f <= frames + 1; f++) begin
      tb_becrux_rvb.wait_frame(f, 3000);
      model_frame(f);
      case (f)
        1: begin
          // frame 1 reads no words, so underrun counts from here on
          for (int l = 0; l < lanes; l++)
            clear_flags(l, 8'hFF);
          // a pulse on frame cycle 0 while lanes run is taken silently
          tb_becrux_rvb.sample_in.pulse_frame(frame_start_cycle(2));
        end
        2: begin
          set_running(1, 1, 3);
          tb_becrux_rvb.regs.expect_read(GLOBAL_STATUS, 32'h1, 32'h0,
                                         "inputs: frame slip after a pulse on time");
          // a late pulse is ignored and flagged
          tb_becrux_rvb.sample_in.pulse_frame(core_cycle + 50);
          tb_becrux_rvb.wait_core_cycles(100);
          tb_becrux_rvb.regs.expect_read(GLOBAL_STATUS, 32'h1, 32'h1,
                                         "inputs: frame slip after a pulse off time");
          tb_becrux_rvb.regs.write(GLOBAL_STATUS, 32'h1);
          tb_becrux_rvb.regs.expect_read(GLOBAL_STATUS, 32'h1, 32'h0,
                                         "inputs: frame slip after clearing it");
        end
        3:
          for (int l = 1; l < lanes; l++)
            set_running(l, 0, 4);
        default: ;
      endcase
      // lane 1's context fields, which its echo program does not use
      if (f == 1 || f == 2)
        sweep_fields(f == 2, 1, -1, "inputs");
    end
    tb_becrux_rvb.compare_outputs("inputs", 1, frames);
    for (int l = 0; l < lanes; l++) begin
      expect_model_flags(l, 8'b0000_1000, "inputs");
      expect_model_status(l, "inputs");
    end
    check(tb_becrux_rvb.model.dropped[1] > 0 && tb_becrux_rvb.model.dropped[0] == 1
          && tb_becrux_rvb.model.flags[0][FLAG_IN_UNDERRUN],
          "inputs: the plan drops no word or misses none");

    // the FIFO keeps its first words, drops the rest, and the stream goes on in order
    want.delete();
    got.delete();
    foreach (tb_becrux_rvb.model.expected[i])
      if (tb_becrux_rvb.model.expected[i][63:37] == {tb_becrux_rvb.frame_number(frames + 1), 3'd0})
        want.push_back(tb_becrux_rvb.model.expected[i]);
    foreach (tb_becrux_rvb.sample_out.received[i])
      if (tb_becrux_rvb.sample_out.received[i][63:37] == {tb_becrux_rvb.frame_number(frames + 1), 3'd0})
        got.push_back(tb_becrux_rvb.sample_out.received[i]);
    kept = 0;
    while (kept < got.size() && kept < want.size() && got[kept] === want[kept])
      kept++;
    missing = want.size() - got.size();
    check(kept >= 8 && kept == got.size() && missing > 0,
          $sformatf("inputs: stalled output kept %0d of %0d words in order, received %0d", kept,
                    want.size(), got.size()));
    tb_becrux_rvb.lane_read(0, LANE_FLAGS, data);
    check(data[FLAG_OUT_OVERFLOW] === 1'b1, "inputs: out_overflow not set after dropped words");
  endtask

  task automatic inject(input int lane, input logic [14:0] setting);
    tb_becrux_rvb.lane_write(lane, LANE_INJECT, {17'b0, setting});
    tb_becrux_rvb.model.inject[lane] = setting;
  endtask

  // The register checks run in four running frames; lane 1 is stopped in the second.
  // Lane 0 takes the single data-bit error and a dropped pointer write; lane 1 a
  // dropped microcode write, a double error and a stop. The check-bit error and the
  // bit named twice go to lanes 2 and 3, or to lanes 0 and 1 a running frame later
  // when there are only two lanes.
  logic [14:0] register_settings [4] = '{{1'b1, 1'b0, 1'b1, 6'd0, 6'd3}, {1'b1, 1'b1, 1'b1, 6'd37, 6'd5},
                                          {1'b1, 1'b0, 1'b1, 6'd0, 6'd34}, {1'b1, 1'b1, 1'b1, 6'd9, 6'd9}};
  logic [63:0] register_word;

  // slot 0 writes the word, slot 12 reads it back a running frame later
  task automatic registers_setup(input int entry, input int k);
    instr_t ops [$];
    instr_t op;
    logic [23:0] coef [4];
    logic [31:0] data;

    op = nop();
    op.node_bank = 0;
    op.node_offset = 0;
    op.tap_bank = 1;
    op.mul_src = MUL_INPUT;
    op.coef_sel = 0;
    op.add_src = ADD_ZERO;
    op.acc_dst = 0;
    op.acc_we = 1;
    op.node_acc = 0;
    ops.push_back(op);
    for (int i = 1; i < 12; i++)
      ops.push_back(nop());
    op = nop();
    op.tap_bank = 0;
    op.tap_offset = 1;
    op.mul_src = MUL_TAP;
    op.coef_sel = 1;
    op.add_src = ADD_ZERO;
    op.acc_dst = 1;
    op.acc_we = 1;
    op.node_acc = 1;
    op.out_en = 1;
    ops.push_back(op);
    coef = '{COEF_MINUS_ONE, COEF_MINUS_ONE, 24'h0, 24'h0};
    for (int l = 0; l < lanes; l++) begin
      tb_becrux_rvb.load_program(l, entry, ops);
      set_context(l, k, entry, ops.size(), 40, coef);
    end

    // lanes that are not part of LANES read zero and ignore writes
    tb_becrux_rvb.regs.write(lane_reg(lanes, LANE_POINTER), 32'h155);
    tb_becrux_rvb.regs.expect_read(lane_reg(lanes, LANE_POINTER), 32'hFFFF_FFFF, 0,
                                   "registers: lane beyond LANES");
    tb_becrux_rvb.regs.expect_read(16'hE000, 32'hFFFF_FFFF, 0, "registers: block 14");

    // microcode reads back while stopped
    tb_becrux_rvb.regs.read(lane_reg(1, 12'(entry * 2)), data);
    register_word = ops[0];
    check(data === register_word[31:0],
          $sformatf("registers: microcode low half reads %08h", data));
  endtask

  // the register checks of running frame step (1 to 4), after the model has run it;
  // lane 1 must stop after step 1 and run again at step 3, which the caller requests
  task automatic registers_step(input int step, input int entry, input int k);
    logic [31:0] data;
    int last;
    last = register_lanes - 1;
    case (step)
      1: begin
        for (int l = 0; l < lanes; l++)
          check_pointer(l, "registers");

        // microcode and pointer writes to a running lane are dropped and flagged
        tb_becrux_rvb.regs.write(lane_reg(1, 12'(entry * 2)), 32'hFFFF_FFFF);
        tb_becrux_rvb.regs.write(lane_reg(1, 12'(entry * 2 + 1)), 32'hFFFF_FFFF);
        tb_becrux_rvb.model.flags[1][FLAG_UCODE_DROP] = 1;
        tb_becrux_rvb.regs.expect_read(lane_reg(1, 12'(entry * 2)), 32'hFFFF_FFFF, 0,
                                       "registers: microcode read while running");
        tb_becrux_rvb.lane_write(0, LANE_POINTER, 32'(tb_becrux_rvb.model.pointer[0]) + 100);
        tb_becrux_rvb.model.flags[0][FLAG_PTR_DROP] = 1;

        // errors injected into the next node write of each lane
        inject(0, register_settings[0]);
        inject(1, register_settings[1]);
        if (register_lanes > 2)
          inject(2, register_settings[2]);
        if (register_lanes > 3)
          inject(3, register_settings[3]);

        // coefficient change, seen from the next frame because slot 12 has passed
        tb_becrux_rvb.context_write(last, k, FIELD_COEF + 1, 32'h00C00000);
      end
      2: begin
        check_pointer(0, "registers: after a dropped pointer write");
        tb_becrux_rvb.regs.expect_read(lane_reg(0, LANE_INJECT), 32'h4000, 0,
                                       "registers: armed bit after the injected write");
        tb_becrux_rvb.regs.expect_read(lane_reg(1, LANE_INJECT), 32'h4000, 32'h4000,
                                       "registers: armed bit of a stopped lane");
        tb_becrux_rvb.regs.expect_read(lane_reg(1, LANE_CONTROL), 32'h3, 32'h0,
                                       "registers: control of a stopped lane");
        tb_becrux_rvb.regs.read(lane_reg(1, 12'(entry * 2 + 1)), data);
        check(data === register_word[63:32],
              $sformatf("registers: dropped microcode write changed the high half to %08h",
                        data));
        if (register_lanes == 2) begin
          inject(0, register_settings[2]);
          tb_becrux_rvb.regs.expect_read(lane_reg(0, LANE_INJECT), 32'h4000, 32'h4000,
                                         "registers: armed bit after arming");
        end
      end
      3: begin
        check_pointer(1, "registers: after a stopped frame");
        tb_becrux_rvb.regs.expect_read(lane_reg(0, LANE_CONTROL), 32'h7, 32'h3,
                                       "registers: control of a running lane");
        if (register_lanes == 2)
          inject(1, register_settings[3]);
      end
      default: ;
    endcase
  endtask

  // lane 1 asks to run again while stopped
  task automatic registers_restart_check();
    tb_becrux_rvb.regs.expect_read(lane_reg(1, LANE_CONTROL), 32'h3, 32'h1,
                                   "registers: control after a run request");
  endtask

  task automatic registers_finish();
    for (int l = 0; l < lanes; l++) begin
      expect_model_flags(l, 8'b1100_1111, "registers");
      expect_model_status(l, "registers");
    end
    check(tb_becrux_rvb.model.corrected[0] > 0 && tb_becrux_rvb.model.uncorrectable[1] > 0,
          "registers: the injections reach no read");

    // write-to-clear counters and flags
    tb_becrux_rvb.lane_write(0, LANE_CORRECTED, 0);
    tb_becrux_rvb.lane_write(1, LANE_UNCORRECTABLE, 0);
    clear_flags(0, 8'h40);
    tb_becrux_rvb.regs.expect_read(lane_reg(0, LANE_CORRECTED), 32'hFFFF, 0,
                                   "registers: corrected count after a write");
    tb_becrux_rvb.regs.expect_read(lane_reg(1, LANE_UNCORRECTABLE), 32'hFFFF, 0,
                                   "registers: uncorrectable count after a write");
    expect_model_flags(0, 8'b0100_0110, "registers: after clearing sec_single");
  endtask

  task automatic registers();
    int frames;

    start();
    frames = 4;
    registers_setup(300, 0);
    tb_becrux_rvb.align_frames();
    tb_becrux_rvb.shorten_frame_zero(300);
    for (int f = 1; f <= frames; f++)
      plan_frame_inputs(f, 1, 30);
    schedule_inputs();
    for (int l = 0; l < lanes; l++)
      set_running(l, 1, 1);

    for (int f = 1; f <= frames; f++) begin
      tb_becrux_rvb.wait_frame(f, 6000);
      model_frame(f);
      registers_step(f, 300, 0);
      if (f == 1)
        set_running(1, 0, 2);
      if (f == 2) begin
        set_running(1, 1, 3);
        registers_restart_check();
      end
    end
    tb_becrux_rvb.compare_outputs("registers", 1, frames);
    registers_finish();
  endtask

endmodule


