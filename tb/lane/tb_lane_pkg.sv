`timescale 1ns/1ps

package tb_lane_pkg;
  import bench_pkg::*;

  // crossbar requester that the lane stands for; the lane itself has no number
  localparam int POSITION = 2;
  // the lane registers the frame counter, so the crossbar's reload and the line engine's marks
  // are one cycle later than in the released two-lane design
  localparam int FRAME_LAG = 1;

  // programs are drawn from a generator of their own, so that they do not move with the run's seed
  longint unsigned program_state = 64'h1234_5678_9ABC_DEF1;

  function automatic logic [31:0] draw();
    program_state ^= program_state << 13;
    program_state ^= program_state >> 7;
    program_state ^= program_state << 17;
    return program_state[63:32];
  endfunction

  function automatic int draw_below(int limit);
    return int'(draw() % 32'(limit));
  endfunction

  // coefficient of magnitude below about 0.45, so that feedback stays bounded
  function automatic logic [23:0] moderate_coef();
    logic [23:0] value;
    value = 24'(draw_below(24'h39_9999));
    return draw_below(2) == 1 ? -value : value;
  endfunction

  function automatic instr_t op_tap(int bank, int offset);
    instr_t op;
    op = nop();
    op.tap_bank = 3'(bank);
    op.tap_offset = 11'(offset);
    return op;
  endfunction

  // accumulate: dst = x * coef + addend
  function automatic instr_t with_mac(instr_t op, int dst, int mul_src, int coef, int add_src,
                                      int mul_acc = 0);
    op.acc_we = 1;
    op.acc_dst = 2'(dst);
    op.mul_src = 2'(mul_src);
    op.mul_acc = 2'(mul_acc);
    op.coef_sel = 2'(coef);
    op.add_src = 2'(add_src);
    op.node_acc = 2'(dst);
    return op;
  endfunction

  function automatic instr_t with_node(instr_t op, int bank, int offset, int acc);
    op.node_bank = 3'(bank);
    op.node_offset = 11'(offset);
    op.node_acc = 2'(acc);
    return op;
  endfunction

  function automatic instr_t with_out(instr_t op, int channel, int acc);
    op.out_en = 1;
    op.out_chan = 1'(channel);
    op.node_acc = 2'(acc);
    return op;
  endfunction

  // a one-instruction loop of idle slots
  function automatic instr_t idle_loop(int slots);
    instr_t op;
    op = nop();
    op.loop_begin = 1;
    op.loop_end = 1;
    op.loop_count = 8'(slots - 1);
    return op;
  endfunction

  // a slot of local work: any operand and addend, a node in another bank, sometimes an
  // interpolated pair with the slot before
  function automatic instr_t random_op(bit pair_allowed, bit inputs, int stride_max);
    instr_t op;
    int tap_bank;
    int node_bank;
    op = nop();
    tap_bank = draw_below(7);
    if (tap_bank == 6)
      tap_bank = BANK_NONE;
    node_bank = draw_below(8);
    if (node_bank == 6 || node_bank == tap_bank)
      node_bank = BANK_NONE;
    op.tap_bank = 3'(tap_bank);
    op.tap_offset = 11'(draw_below(2048));
    op.node_bank = 3'(node_bank);
    op.node_offset = 11'(draw_below(2048));
    op.lfo_sel = 2'(draw_below(4));
    op.interp = pair_allowed && tap_bank != BANK_NONE && draw_below(4) == 0;
    op.mul_src = 2'(draw_below(inputs ? 4 : 2));
    if (!inputs && op.mul_src == MUL_INPUT)
      op.mul_src = MUL_TAP;
    op.mul_acc = 2'(draw_below(4));
    op.coef_sel = 2'(draw_below(4));
    op.acc_dst = 2'(draw_below(4));
    op.add_src = 2'(draw_below(4));
    op.acc_we = draw_below(8) != 0;
    op.node_acc = 2'(draw_below(4));
    op.in_chan = 1'(draw_below(2));
    op.stride = 4'(draw_below(stride_max + 1));
    return op;
  endfunction

endpackage
