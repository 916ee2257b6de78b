`timescale 1ns/1ps

package bench_pkg;

  localparam int FRAME_CYCLES = 24000;

  // The derivative's lanes register the frame counter at their edge, and the crossbar's
  // phase reload and the line engine's marks follow them by the same cycles.
`ifdef BECRUX_RVB_LANES
  localparam int LANE_LATENCY = 1;
`else
  localparam int LANE_LATENCY = 0;
`endif

  // a sin_frame pulse in port frame cycles 1 to this one ends a frame before the line
  // cache counts it
  localparam int LAST_UNCOUNTED_CYCLE = 3 + LANE_LATENCY;
  localparam int MAX_LANES = 5;
  localparam int CONTEXTS = 16;
  localparam int BANK_WORDS = 2048;
  localparam int LOCAL_BANKS = 6;
  localparam int PROGRAM_WORDS = 512;

  // global registers
  localparam logic [15:0] GLOBAL_STATUS = 16'hF200;
  localparam logic [15:0] GLOBAL_ID = 16'hF201;
  localparam logic [15:0] GLOBAL_FRAME = 16'hF202;
  localparam logic [15:0] ID_SIGNATURE = 16'hBEC5;

  // lane registers, offsets within a lane's block
  localparam logic [11:0] LANE_CONTROL = 12'h600;
  localparam logic [11:0] LANE_POINTER = 12'h601;
  localparam logic [11:0] LANE_FLAGS = 12'h602;
  localparam logic [11:0] LANE_CORRECTED = 12'h603;
  localparam logic [11:0] LANE_UNCORRECTABLE = 12'h604;
  localparam logic [11:0] LANE_DROPPED = 12'h605;
  localparam logic [11:0] LANE_INJECT = 12'h606;
  localparam logic [11:0] LANE_SLOTS = 12'h607;

  // context fields
  localparam int FIELD_ENABLE = 0;
  localparam int FIELD_ENTRY = 1;
  localparam int FIELD_LENGTH = 2;
  localparam int FIELD_BASE = 3;
  localparam int FIELD_EXT_BASE = 4;
  localparam int FIELD_COEF = 5;
  localparam int FIELD_LFO0 = 9;
  localparam int FIELD_LFO1 = 12;

  // sticky flag bits
  localparam int FLAG_OVERRUN = 0;
  localparam int FLAG_UCODE_DROP = 1;
  localparam int FLAG_PTR_DROP = 2;
  localparam int FLAG_IN_UNDERRUN = 3;
  localparam int FLAG_OUT_OVERFLOW = 4;
  localparam int FLAG_EXT_PHASE = 5;
  localparam int FLAG_SEC_SINGLE = 6;
  localparam int FLAG_SEC_DOUBLE = 7;

  // -1.0 is the only exact unit coefficient, because +1.0 is out of range
  localparam logic [23:0] COEF_MINUS_ONE = 24'h800000;
  localparam logic [23:0] COEF_HALF = 24'h400000;

  localparam int BANK_EXTERNAL = 6;
  localparam int BANK_NONE = 7;

  localparam int MUL_TAP = 0;
  localparam int MUL_ACC = 1;
  localparam int MUL_INPUT = 2;
  localparam int MUL_ZERO = 3;

  localparam int ADD_ACC = 0;
  localparam int ADD_TAP = 1;
  localparam int ADD_ZERO = 2;

  typedef struct packed {
    logic [3:0]  stride;
    logic [7:0]  loop_count;
    logic        loop_end;
    logic        loop_begin;
    logic [2:0]  ext_stream;
    logic        out_chan;
    logic        out_en;
    logic        in_chan;
    logic [1:0]  node_acc;
    logic        acc_we;
    logic [1:0]  add_src;
    logic [1:0]  acc_dst;
    logic [1:0]  coef_sel;
    logic [1:0]  mul_acc;
    logic [1:0]  mul_src;
    logic        interp;
    logic [1:0]  lfo_sel;
    logic [10:0] node_offset;
    logic [2:0]  node_bank;
    logic [10:0] tap_offset;
    logic [2:0]  tap_bank;
  } instr_t;

  function automatic instr_t nop();
    instr_t i;
    i = '0;
    i.tap_bank = BANK_NONE;
    i.node_bank = BANK_NONE;
    i.mul_src = MUL_ZERO;
    i.add_src = ADD_ZERO;
    return i;
  endfunction

  function automatic logic [15:0] lane_reg(int lane, logic [11:0] offset);
    return {lane[3:0], offset};
  endfunction

  function automatic logic [15:0] context_reg(int lane, int context_index, int field);
    return {lane[3:0], 12'h400 + 12'(16 * context_index + field)};
  endfunction

  // check bookkeeping
  int errors = 0;
  int checks = 0;
  string first_failure = "";

  function automatic void fail(string what);
    errors++;
    if (errors == 1)
      first_failure = what;
    if (errors <= 40)
      $display("[%0t] CHECK FAIL %s", $realtime, what);
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  function automatic void note(string what);
    $display("[%0t] %s", $realtime, what);
  endfunction

  // xorshift generator, so both simulators draw the same numbers
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(longint unsigned seed);
    random_state = seed * 64'h2545F4914F6CDD1D + 64'h9E3779B97F4A7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // mixing hash for DRAM fill that does not depend on draw order
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // core cycle of the bench, advanced by a nonblocking update at each clk_core edge
  longint core_cycle = 0;

  // frame alignment of the bench, from a sin_frame pulse or the frame counter
  longint frame_origin = -1;
  int frame_number_origin = 0;

  // frame 0 cut short by a second sin_frame pulse begins here; every later frame is whole
  longint short_frame_begin = -1;

  function automatic longint frame_start_cycle(int frame_index);
    if (frame_index == 0 && short_frame_begin >= 0)
      return short_frame_begin;
    return frame_origin + longint'(frame_index) * FRAME_CYCLES;
  endfunction

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

endpackage
