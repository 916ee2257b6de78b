module tb_lane_model;
  import bench_pkg::*;

  typedef struct {
    longint      slot;
    int          bank;
    int          address;
    logic [31:0] value;
    int          flipped;
  } node_write_t;

  int lanes = 4;

  // program and contexts
  logic [63:0] ucode [MAX_LANES][PROGRAM_WORDS];
  logic        ctx_enable [MAX_LANES][CONTEXTS];
  logic [8:0]  ctx_entry [MAX_LANES][CONTEXTS];
  logic [14:0] ctx_length [MAX_LANES][CONTEXTS];
  logic [10:0] ctx_base [MAX_LANES][CONTEXTS];
  logic [23:0] ctx_coef [MAX_LANES][CONTEXTS][4];
  logic [15:0] lfo_phase [MAX_LANES][CONTEXTS][2];
  logic [15:0] lfo_rate [MAX_LANES][CONTEXTS][2];
  logic [10:0] lfo_depth [MAX_LANES][CONTEXTS][2];
  logic [15:0] lfo_written [MAX_LANES][CONTEXTS][2];
  logic        lfo_write_pending [MAX_LANES][CONTEXTS][2];

  // lane state
  logic [10:0] pointer [MAX_LANES];
  logic        running [MAX_LANES];
  logic [31:0] memory [MAX_LANES][LOCAL_BANKS][BANK_WORDS];
  int          memory_flips [MAX_LANES][LOCAL_BANKS][BANK_WORDS];
  longint      accumulator [MAX_LANES][4];
  longint      history [MAX_LANES][4][4];
  // arrays of queues are avoided, because one simulator loses their entries
  node_write_t pending [MAX_LANES][32];
  int          pending_head [MAX_LANES];
  int          pending_count [MAX_LANES];
  longint      slot_clock [MAX_LANES];

  // input registers: staged words arrive in the frame being run
  logic [31:0] input_current [MAX_LANES][CONTEXTS][2];
  logic        input_current_valid [MAX_LANES][CONTEXTS][2];
  logic [31:0] input_next [MAX_LANES][CONTEXTS][2];
  logic        input_next_valid [MAX_LANES][CONTEXTS][2];
  logic [39:0] staged [$];

  // status
  logic [7:0]  flags [MAX_LANES];
  int          corrected [MAX_LANES];
  int          uncorrectable [MAX_LANES];
  int          dropped [MAX_LANES];
  int          last_slots [MAX_LANES];
  logic [14:0] inject [MAX_LANES];
  bit          unsupported [MAX_LANES];

  // injections armed in a given slot of a given frame, in order
  localparam int INJECT_PLANS = 128;
  logic [14:0] inject_setting [MAX_LANES][INJECT_PLANS];
  int          inject_frame [MAX_LANES][INJECT_PLANS];
  int          inject_slot [MAX_LANES][INJECT_PLANS];
  int          inject_planned [MAX_LANES];
  int          inject_next [MAX_LANES];

  logic [63:0] expected [$];

  // external streams: sample k belongs to frame ext_start + k, where ext_start is the
  // frame of the enable write, and the extent begins with sample 1
  localparam int EXT_SAMPLES = 256;
  logic [2:0]  ctx_ext_base [MAX_LANES][CONTEXTS];
  bit          ext_enabled [MAX_LANES][8];
  int          ext_start [MAX_LANES][8];
  int          ext_delay [MAX_LANES][8];
  int          ext_bank [MAX_LANES][8];
  logic [31:0] ext_samples [MAX_LANES][8][EXT_SAMPLES];

  function automatic void reset_all(int lane_count);
    lanes = lane_count;
    for (int l = 0; l < MAX_LANES; l++) begin
      for (int e = 0; e < 8; e++)
        ext_enabled[l][e] = 0;
      for (int k = 0; k < CONTEXTS; k++) begin
        ctx_ext_base[l][k] = 0;
        ctx_enable[l][k] = 0;
        ctx_entry[l][k] = 0;
        ctx_length[l][k] = 0;
        ctx_base[l][k] = 0;
        for (int c = 0; c < 4; c++)
          ctx_coef[l][k][c] = 0;
        for (int j = 0; j < 2; j++) begin
          lfo_phase[l][k][j] = 0;
          lfo_rate[l][k][j] = 0;
          lfo_depth[l][k][j] = 0;
          lfo_write_pending[l][k][j] = 0;
          input_current_valid[l][k][j] = 0;
          input_next_valid[l][k][j] = 0;
          input_current[l][k][j] = 0;
          input_next[l][k][j] = 0;
        end
      end
      for (int b = 0; b < LOCAL_BANKS; b++)
        for (int a = 0; a < BANK_WORDS; a++) begin
          memory[l][b][a] = 0;
          memory_flips[l][b][a] = 0;
        end
      for (int a = 0; a < 4; a++) begin
        accumulator[l][a] = 0;
        for (int h = 0; h < 4; h++)
          history[l][h][a] = 0;
      end
      pending_head[l] = 0;
      pending_count[l] = 0;
      pointer[l] = 0;
      running[l] = 0;
      slot_clock[l] = 0;
      flags[l] = 0;
      corrected[l] = 0;
      uncorrectable[l] = 0;
      dropped[l] = 0;
      last_slots[l] = 0;
      inject[l] = 0;
      inject_planned[l] = 0;
      inject_next[l] = 0;
      unsupported[l] = 0;
    end
    staged.delete();
    expected.delete();
  endfunction

  // register writes as the lane sees them
  function automatic void write_context(int lane, int k, int field, logic [31:0] data);
    case (field)
      FIELD_ENABLE: ctx_enable[lane][k] = data[0];
      FIELD_ENTRY: ctx_entry[lane][k] = data[8:0];
      FIELD_LENGTH: ctx_length[lane][k] = data[14:0];
      FIELD_BASE: ctx_base[lane][k] = data[10:0];
      FIELD_EXT_BASE: ctx_ext_base[lane][k] = data[2:0];
      5, 6, 7, 8: ctx_coef[lane][k][field - FIELD_COEF] = data[23:0];
      9, 12: begin
        lfo_written[lane][k][(field - FIELD_LFO0) / 3] = data[15:0];
        lfo_write_pending[lane][k][(field - FIELD_LFO0) / 3] = 1;
      end
      10, 13: lfo_rate[lane][k][(field - FIELD_LFO0) / 3] = data[15:0];
      11, 14: lfo_depth[lane][k][(field - FIELD_LFO0) / 3] = data[10:0];
      default: ;
    endcase
  endfunction

  // phase in use, for a lane whose first running frame cannot be predicted
  function automatic void set_phase(int lane, int k, int j, logic [15:0] phase);
    lfo_phase[lane][k][j] = phase;
    lfo_write_pending[lane][k][j] = 0;
  endfunction

  // a stream enabled by a write in frame start_frame, after that frame's node write
  function automatic void enable_stream(int lane, int stream, int start_frame, int delay,
                                        int read_bank);
    ext_enabled[lane][stream] = 1;
    ext_start[lane][stream] = start_frame;
    ext_delay[lane][stream] = delay;
    ext_bank[lane][stream] = read_bank;
    for (int i = 0; i < EXT_SAMPLES; i++)
      ext_samples[lane][stream][i] = 0;
  endfunction

  // the extent restarts: every sample written so far reads as zero
  function automatic void restart_stream(int lane, int stream, int frame_number);
    ext_start[lane][stream] = frame_number;
    for (int i = 0; i < EXT_SAMPLES; i++)
      ext_samples[lane][stream][i] = 0;
  endfunction

  // an injection register write that lands in this slot of this frame
  function automatic void plan_injection(int lane, int frame_number, int slot_number,
                                         logic [14:0] setting);
    int i;
    i = inject_planned[lane];
    inject_setting[lane][i] = setting;
    inject_frame[lane][i] = frame_number;
    inject_slot[lane][i] = slot_number;
    inject_planned[lane]++;
  endfunction

  function automatic void arm_planned(int lane, int frame_number, int slot_number);
    int i;
    while (inject_next[lane] < inject_planned[lane]) begin
      i = inject_next[lane];
      if (inject_frame[lane][i] > frame_number
          || (inject_frame[lane][i] == frame_number && inject_slot[lane][i] > slot_number))
        break;
      inject[lane] = inject_setting[lane][i];
      inject_next[lane]++;
    end
  endfunction

  // bank b serves requester (b + floor(n / 2)) mod P in the lookup of slot n
  function automatic logic [31:0] external_tap(int lane, int stream, int frame_number,
                                               int slot_number, bit older);
    int sample;
    if ((ext_bank[lane][stream] + slot_number / 2) % (lanes + 1) != lane) begin
      flags[lane][FLAG_EXT_PHASE] = 1;
      return 0;
    end
    if (!ext_enabled[lane][stream])
      return 0;
    sample = frame_number - ext_start[lane][stream] - ext_delay[lane][stream] - int'(older);
    if (sample < 1)
      return 0;
    if (sample >= EXT_SAMPLES) begin
      unsupported[lane] = 1;
      return 0;
    end
    return ext_samples[lane][stream][sample];
  endfunction

  function automatic void external_node(int lane, int stream, int frame_number,
                                        logic [31:0] value);
    int sample;
    if (!ext_enabled[lane][stream])
      return;
    sample = frame_number - ext_start[lane][stream];
    if (sample >= 0 && sample < EXT_SAMPLES)
      ext_samples[lane][stream][sample] = value;
  endfunction

  function automatic void stage_input(int lane, int k, int channel, logic [31:0] sample);
    staged.push_back({lane[2:0], k[3:0], channel[0], sample});
  endfunction

  function automatic longint saturate_accumulator(longint value);
    if (value > 64'sh007F_FFFF_FFFF_FFFF)
      return 64'sh007F_FFFF_FFFF_FFFF;
    if (value < -64'sh0080_0000_0000_0000)
      return -64'sh0080_0000_0000_0000;
    return value;
  endfunction

  function automatic logic [31:0] sat32(longint value);
    longint shifted;
    shifted = value >>> 23;
    if (shifted > 64'sh7FFF_FFFF)
      return 32'h7FFF_FFFF;
    if (shifted < -64'sh8000_0000)
      return 32'h8000_0000;
    return shifted[31:0];
  endfunction

  function automatic void lfo_offset(int lane, int k, int select, output int integer_part,
                                     output int fraction);
    logic [15:0] phase;
    logic [14:0] triangle;
    logic [26:0] offset;
    integer_part = 0;
    fraction = 0;
    if (select == 1 || select == 2) begin
      phase = lfo_phase[lane][k][select - 1];
      triangle = phase[15] ? ~phase[14:0] : phase[14:0];
      offset = 27'(triangle) * 27'(lfo_depth[lane][k][select - 1]) * 27'd2;
      integer_part = int'(offset[26:16]);
      fraction = int'(offset[15:0]);
    end
  endfunction

  function automatic void commit_writes(int lane, longint up_to_slot);
    node_write_t w;
    while (pending_count[lane] > 0 && pending[lane][pending_head[lane]].slot <= up_to_slot) begin
      w = pending[lane][pending_head[lane]];
      pending_head[lane] = (pending_head[lane] + 1) % 32;
      pending_count[lane]--;
      memory[lane][w.bank][w.address] = w.value;
      memory_flips[lane][w.bank][w.address] = w.flipped;
    end
  endfunction

  function automatic logic [31:0] read_bank(int lane, int bank, int address);
    logic [31:0] value;
    value = memory[lane][bank][address];
    if (memory_flips[lane][bank][address] == 1) begin
      if (corrected[lane] < 16'hFFFF)
        corrected[lane]++;
      flags[lane][FLAG_SEC_SINGLE] = 1;
    end else if (memory_flips[lane][bank][address] == 2) begin
      if (uncorrectable[lane] < 16'hFFFF)
        uncorrectable[lane]++;
      flags[lane][FLAG_SEC_DOUBLE] = 1;
      value = 0;
    end
    return value;
  endfunction

  // bits 39 to 63 do not exist, and one bit named twice flips back
  function automatic int injected_flips(logic [14:0] setting);
    bit first;
    bit second;
    first = setting[12] && setting[5:0] < 39;
    second = setting[13] && setting[11:6] < 39;
    if (first && second && setting[5:0] == setting[11:6])
      return 0;
    return int'(first) + int'(second);
  endfunction

  // one slot of context k with loop index
  function automatic void run_slot(int lane, int k, int frame_number, int slot_number,
                                   instr_t op, int loop_index, inout int previous_address,
                                   inout logic [31:0] previous_sample, inout int previous_fraction);
    longint s;
    int lfo_integer;
    int lfo_fraction;
    int tap_address;
    int node_address;
    logic [31:0] raw;
    logic [31:0] tap;
    logic [31:0] operand;
    longint product;
    longint addend;
    logic [31:0] node;
    longint difference;

    s = slot_clock[lane];
    lfo_offset(lane, k, int'(op.lfo_sel), lfo_integer, lfo_fraction);
    tap_address = (int'(pointer[lane]) + int'(ctx_base[lane][k]) + int'(op.tap_offset)
                   + loop_index * int'(op.stride) + lfo_integer) % BANK_WORDS;
    node_address = (int'(pointer[lane]) + int'(ctx_base[lane][k]) + int'(op.node_offset)
                    + loop_index * int'(op.stride)) % BANK_WORDS;
    if (op.interp) begin
      tap_address = (previous_address + 1) % BANK_WORDS;
      lfo_fraction = previous_fraction;
    end

    // tap read
    commit_writes(lane, s - 11);
    raw = 0;
    if (op.tap_bank < LOCAL_BANKS)
      raw = read_bank(lane, int'(op.tap_bank), tap_address);
    else if (op.tap_bank == BANK_EXTERNAL)
      raw = external_tap(lane, int'(ctx_ext_base[lane][k] + op.ext_stream), frame_number,
                         slot_number, op.interp);
    tap = raw;
    if (op.interp) begin
      difference = longint'($signed(raw)) - longint'($signed(previous_sample));
      tap = 32'(longint'($signed(previous_sample)) + ((difference * longint'(lfo_fraction)) >>> 16));
    end
    previous_address = tap_address;
    previous_sample = raw;
    previous_fraction = lfo_fraction;

    // multiply and accumulate
    case (op.mul_src)
      MUL_TAP: operand = tap;
      MUL_ACC: operand = sat32(history[lane][int'((s - 3) & 3)][op.mul_acc]);
      MUL_INPUT: begin
        operand = input_current[lane][k][op.in_chan];
        if (!input_current_valid[lane][k][op.in_chan]) begin
          operand = 0;
          flags[lane][FLAG_IN_UNDERRUN] = 1;
        end
      end
      default: operand = 0;
    endcase
    product = longint'($signed(operand)) * longint'($signed(ctx_coef[lane][k][op.coef_sel]));
    case (op.add_src)
      ADD_ACC: addend = accumulator[lane][op.acc_dst];
      ADD_TAP: addend = longint'($signed(tap)) <<< 23;
      default: addend = 0;
    endcase
    if (op.acc_we)
      accumulator[lane][op.acc_dst] = saturate_accumulator(addend + product);
    node = sat32(accumulator[lane][op.node_acc]);

    // node write and output
    arm_planned(lane, frame_number, slot_number);
    if (op.node_bank < LOCAL_BANKS) begin
      node_write_t w;
      w.slot = s;
      w.bank = int'(op.node_bank);
      w.address = node_address;
      w.value = node;
      w.flipped = 0;
      if (inject[lane][14]) begin
        w.flipped = injected_flips(inject[lane]);
        inject[lane][14] = 0;
      end
      pending[lane][(pending_head[lane] + pending_count[lane]) % 32] = w;
      pending_count[lane]++;
    end else if (op.node_bank == BANK_EXTERNAL)
      external_node(lane, int'(ctx_ext_base[lane][k] + op.ext_stream), frame_number, node);
    if (op.out_en)
      expected.push_back({frame_number[23:0], lane[2:0], op.out_chan, k[3:0], node});
  endfunction

  function automatic void idle_slot(int lane);
    for (int a = 0; a < 4; a++)
      history[lane][int'(slot_clock[lane] & 3)][a] = accumulator[lane][a];
    slot_clock[lane]++;
  endfunction

  function automatic void run_context(int lane, int k, int frame_number, int start, int stop);
    int pc;
    int counter;
    int loop_index;
    int loop_start;
    bit looped_back;
    int previous_address;
    logic [31:0] previous_sample;
    int previous_fraction;
    instr_t op;

    pc = int'(ctx_entry[lane][k]);
    counter = 0;
    loop_index = 0;
    loop_start = pc;
    looped_back = 0;
    previous_address = 0;
    previous_sample = 0;
    previous_fraction = 0;
    for (int slot = start; slot < stop; slot++) begin
      op = instr_t'(ucode[lane][pc % PROGRAM_WORDS]);
      if (op.loop_begin && !looped_back) begin
        counter = int'(op.loop_count);
        loop_index = 0;
        loop_start = pc;
      end
      run_slot(lane, k, frame_number, slot, op, loop_index, previous_address, previous_sample,
               previous_fraction);
      idle_slot(lane);
      looped_back = 0;
      if (op.loop_end && counter != 0) begin
        counter--;
        loop_index++;
        pc = loop_start;
        looped_back = 1;
      end else begin
        if (op.loop_end)
          loop_index = 0;
        pc++;
      end
    end
  endfunction

  // one whole frame of a lane; is_running is the lane's state in this frame, and
  // taking is the run request bit as the staged words of this frame arrive
  function automatic void run_frame(int lane, int frame_number, bit is_running, bit taking);
    int slot;
    int start;
    int stop;
    int period;
    int used;
    logic [39:0] word;
    logic [39:0] others [$];

    // the boundary that ends a running frame advances the pointer and the LFOs
    if (running[lane]) begin
      pointer[lane] = pointer[lane] - 1;
      for (int k = 0; k < CONTEXTS; k++)
        for (int j = 0; j < 2; j++)
          lfo_phase[lane][k][j] += lfo_rate[lane][k][j];
    end
    for (int k = 0; k < CONTEXTS; k++)
      for (int j = 0; j < 2; j++)
        if (lfo_write_pending[lane][k][j]) begin
          lfo_phase[lane][k][j] = lfo_written[lane][k][j];
          lfo_write_pending[lane][k][j] = 0;
        end
    running[lane] = is_running;

    // words that arrive in this frame
    others.delete();
    while (staged.size() > 0) begin
      word = staged.pop_front();
      if (int'(word[39:37]) != lane)
        others.push_back(word);
      else if (!taking || input_next_valid[lane][word[36:33]][word[32]]) begin
        if (dropped[lane] < 16'hFFFF)
          dropped[lane]++;
      end
      else begin
        input_next[lane][word[36:33]][word[32]] = word[31:0];
        input_next_valid[lane][word[36:33]][word[32]] = 1;
      end
    end
    staged = others;

    if (!is_running) begin
      commit_writes(lane, slot_clock[lane] + FRAME_CYCLES);
      for (int s = 0; s < FRAME_CYCLES; s++)
        idle_slot(lane);
    end else begin
      period = 2 * (lanes + 1);
      slot = 0;
      used = 0;
      for (int k = 0; k < CONTEXTS; k++) begin
        if (!ctx_enable[lane][k])
          continue;
        start = ((slot + period - 1) / period) * period;
        stop = start + int'(ctx_length[lane][k]);
        if (stop > FRAME_CYCLES) begin
          flags[lane][FLAG_OVERRUN] = 1;
          stop = FRAME_CYCLES;
        end
        if (start >= FRAME_CYCLES) begin
          if (ctx_length[lane][k] != 0)
            flags[lane][FLAG_OVERRUN] = 1;
          break;
        end
        while (slot < start) begin
          idle_slot(lane);
          slot++;
        end
        run_context(lane, k, frame_number, start, stop);
        used += stop - start;
        slot = stop;
      end
      while (slot < FRAME_CYCLES) begin
        idle_slot(lane);
        slot++;
      end
      last_slots[lane] = used;
    end

    // input register swap
    for (int k = 0; k < CONTEXTS; k++)
      for (int j = 0; j < 2; j++) begin
        input_current[lane][k][j] = input_next[lane][k][j];
        input_current_valid[lane][k][j] = input_next_valid[lane][k][j];
        input_next_valid[lane][k][j] = 0;
      end
  endfunction

endmodule
