module tb_tests_frame;
  import bench_pkg::*;

  localparam int STREAM_CONTROL = 0;
  localparam int STREAM_STATUS = 1;
  localparam int STREAM_BASE = 2;
  localparam int STREAM_LENGTH = 3;
  localparam int STREAM_DELAY = 4;
  localparam int STREAM_RINGS = 5;
  localparam int LINE_WORDS = 32;
  localparam int SHORT_FRAME = 160;
  localparam int WRITES = 4;

  // read rings in the banks that serve lane 0 where the taps run
  int read_bank [4];
  int tap_offset [4];
  int delay [4] = '{32, 36, 40, 44};
  logic [23:0] coef [4] = '{COEF_MINUS_ONE, COEF_HALF, 24'h0, 24'h0};

  int pulse_cycles [$];
  int frame_number;
  longint frame_begin;
  int write_frame [WRITES];
  int read_frame;
  logic [31:0] written [4][WRITES];

  function automatic logic [15:0] stream_reg(int stream, int field);
    return 16'hF000 | 16'(8 * stream + field);
  endfunction

  function automatic logic [31:0] stream_base(int stream);
    return 32'h1000_0000 + 32'h1000 * 32'(stream);
  endfunction

  // port frame cycles of the pulses after the aligning one; 0 is a pulse on time
  function automatic void read_pulse_list();
    string text;
    int value;
    bit digits;
    pulse_cycles = '{0, 2, 4, 9, 14, 15, 1000};
    if (!$value$plusargs("frame_pulses=%s", text))
      return;
    pulse_cycles.delete();
    value = 0;
    digits = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = 10 * value + int'(text[i] - "0");
        digits = 1;
      end else if (digits) begin
        pulse_cycles.push_back(value);
        value = 0;
        digits = 0;
      end
  endfunction

  // the bank that serves lane 0 at this offset of a context, or -1 for none
  function automatic int served_bank(int offset, int phases);
    int bank;
    bank = ((-(offset / 2)) % phases + phases) % phases;
    return (bank < 4) ? bank : -1;
  endfunction

  // Each tap takes the next even offset that reaches a bank, and with three phases
  // the fourth tap takes bank 3, which serves lane 0 with bank 0.
  function automatic void place_taps(int phases);
    int offset;
    bit used [4];
    used = '{0, 0, 0, 0};
    offset = 0;
    for (int s = 0; s < 4; s++) begin
      while (served_bank(offset, phases) < 0)
        offset += 2;
      read_bank[s] = served_bank(offset, phases);
      if (used[read_bank[s]] && read_bank[s] + phases < 4)
        read_bank[s] += phases;
      used[read_bank[s]] = 1;
      tap_offset[s] = offset;
      offset += 2;
    end
  endfunction

  // context 0 writes streams 0 to 3 of lane 0, 2P slots apart, from both input
  // channels times -1 and 0.5; context 1 taps the four streams
  task automatic load_programs();
    instr_t ops [$];
    instr_t op;
    int period;

    period = 2 * (tb_becrux_rvb.lanes + 1);
    place_taps(period / 2);
    for (int i = 0; i < 3 * period + 1; i++)
      ops.push_back(nop());
    for (int s = 0; s < 4; s++) begin
      op = nop();
      op.mul_src = MUL_INPUT;
      op.in_chan = 1'(s % 2);
      op.coef_sel = 2'(s / 2);
      op.add_src = ADD_ZERO;
      op.acc_dst = 2'(s);
      op.acc_we = 1;
      op.node_acc = 2'(s);
      op.node_bank = BANK_EXTERNAL;
      op.ext_stream = 3'(s);
      ops[period * s] = op;
    end
    tb_becrux_rvb.load_program(0, 100, ops);
    tb_becrux_rvb.lane_tests.set_context(0, 0, 100, ops.size(), 0, coef);

    ops.delete();
    for (int i = 0; i <= tap_offset[3]; i++)
      ops.push_back(nop());
    for (int s = 0; s < 4; s++) begin
      op = nop();
      op.tap_bank = BANK_EXTERNAL;
      op.ext_stream = 3'(s);
      op.add_src = ADD_TAP;
      op.acc_dst = 2'(s);
      op.acc_we = 1;
      op.node_acc = 2'(s);
      op.out_en = 1;
      op.out_chan = 1'(s % 2);
      ops[tap_offset[s]] = op;
    end
    tb_becrux_rvb.load_program(0, 140, ops);
    tb_becrux_rvb.context_write(0, 1, FIELD_ENTRY, 32'd140);
    tb_becrux_rvb.context_write(0, 1, FIELD_LENGTH, 32'(ops.size()));
  endtask

  // read ring s in the bank of its tap, write ring 16 + s in bank s
  task automatic set_up_streams();
    for (int s = 0; s < 4; s++) begin
      tb_becrux_rvb.regs.write(stream_reg(s, STREAM_BASE), stream_base(s));
      tb_becrux_rvb.regs.write(stream_reg(s, STREAM_LENGTH), 32'(LINE_WORDS));
      tb_becrux_rvb.regs.write(stream_reg(s, STREAM_DELAY), 32'(delay[s]));
      tb_becrux_rvb.regs.write(stream_reg(s, STREAM_RINGS),
                               {17'b0, 5'(16 + s), 2'(s), 1'b0, 5'(s), 2'(read_bank[s])});
      tb_becrux_rvb.regs.write(stream_reg(s, STREAM_CONTROL), 1);
    end
  endtask

  function automatic logic [31:0] scaled(logic [31:0] sample, logic [23:0] factor);
    return 32'((longint'($signed(sample)) * longint'($signed(factor))) >>> 23);
  endfunction

  // the two input words that write number i takes, sent in the frame before it
  task automatic send_words(input int i);
    logic [31:0] sample [2];
    logic [31:0] junk;
    for (int c = 0; c < 2; c++) begin
      sample[c] = tb_becrux_rvb.lane_tests.random_sample(30);
      junk = random32();
      tb_becrux_rvb.sample_in.schedule(core_cycle + longint'(4 + 4 * c),
                                       {junk[23:0], 3'd0, 1'(c), 4'd0, sample[c]});
    end
    for (int s = 0; s < 4; s++)
      written[s][i] = scaled(sample[s % 2], coef[s / 2]);
    tb_becrux_rvb.wait_core_cycles(30);
    check(tb_becrux_rvb.sample_in.idle(), "frame_align: input words still waiting");
  endtask

  // a frame in which every lane is stopped, ended early by a pulse
  task automatic cut_frame();
    longint pulse;
    pulse = core_cycle + 20;
    if (pulse < frame_begin + SHORT_FRAME)
      pulse = frame_begin + SHORT_FRAME;
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    tb_becrux_rvb.wait_until_cycle(pulse + 4);
    frame_begin = pulse;
    frame_number++;
  endtask

  function automatic int write_index(int number);
    for (int i = 0; i < WRITES; i++)
      if (write_frame[i] == number)
        return i;
    return -1;
  endfunction

  // what a wrong tap value is, for the failure message
  function automatic string describe(logic [31:0] value);
    if (value == 0)
      return "zero";
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < WRITES; i++)
        if (written[s][i] == value)
          return $sformatf("the sample that stream %0d wrote in frame %0d", s, write_frame[i]);
    return "no sample that a node wrote";
  endfunction

  // Every lane is stopped while sin_frame is pulsed in the listed port frame cycles.
  // Lane 0 then writes its four streams in the frames at ring positions 3, 7, 11 and
  // 15 of one half, which completes the half, and its taps read the half back 32 to
  // 44 frames later in one frame. Each tap must read the sample of the frame exactly
  // its delay before.
  task automatic frame_align();
    logic [31:0] data;
    longint pulse;
    longint request;
    longint answer;
    int first_number;
    int early_cuts;
    int first;
    int low;
    int high;
    int target;
    int blocks;
    int i;
    logic [63:0] words [$];
    string listed;

    tb_becrux_rvb.axi.latency_min = 4;
    tb_becrux_rvb.axi.latency_max = 30;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());
    read_pulse_list();
    tb_becrux_rvb.lane_tests.start();
    load_programs();
    set_up_streams();

    // align, then the listed pulses, each counted from the one before
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    while (data[14:0] < 15'd300 || data[14:0] > 15'd23000) begin
      tb_becrux_rvb.wait_core_cycles(800);
      tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    end
    first_number = int'(data[31:16]);
    pulse = core_cycle + 40;
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    early_cuts = 0;
    foreach (pulse_cycles[p]) begin
      pulse += longint'((pulse_cycles[p] == 0) ? FRAME_CYCLES : pulse_cycles[p]);
      tb_becrux_rvb.sample_in.pulse_frame(pulse);
      if (pulse_cycles[p] >= 1 && pulse_cycles[p] <= LAST_UNCOUNTED_CYCLE)
        early_cuts++;
    end
    listed = "";
    foreach (pulse_cycles[p])
      listed = {listed, $sformatf(" %0d", pulse_cycles[p])};
    note($sformatf("frame_align: sin_frame in port frame cycles%s", listed));
    tb_becrux_rvb.wait_until_cycle(pulse + 150);
    request = core_cycle;
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    answer = core_cycle;
    low = int'(request - pulse) - 2;
    high = int'(answer - pulse);
    check(int'(data[14:0]) >= low && int'(data[14:0]) <= high,
          $sformatf("frame_align: frame cycle %0d read %0d to %0d cycles after the last pulse",
                    data[14:0], low, high));
    check(data[31:16] == 16'(first_number + 1 + pulse_cycles.size()),
          $sformatf("frame_align: frame number %0d after %0d pulses from frame %0d", data[31:16],
                    1 + pulse_cycles.size(), first_number));
    tb_becrux_rvb.regs.expect_read(GLOBAL_STATUS, 32'h1, 32'h0,
                                   "frame_align: frame slip with the lanes stopped");
    frame_begin = pulse;
    frame_number = int'(data[31:16]);

    // A frame cut in port frame cycles 1 to LAST_UNCOUNTED_CYCLE advances no frame
    // count of the line cache, so the count is the frame number plus one less those
    // frames. The first write lands at ring position 3.
    first = frame_number + 1;
    while ((first + 1 - early_cuts) % 16 != 3)
      first++;
    for (i = 0; i < WRITES; i++)
      write_frame[i] = first + 4 * i;
    read_frame = write_frame[WRITES - 1] + 32;

    while (frame_number < read_frame) begin
      if (write_index(frame_number) >= 0) begin
        tb_becrux_rvb.wait_until_cycle(frame_begin + 1000);
        tb_becrux_rvb.lane_write(0, LANE_CONTROL, 0);
        tb_becrux_rvb.wait_until_cycle(frame_begin + FRAME_CYCLES + 4);
        frame_begin += FRAME_CYCLES;
        frame_number++;
      end else begin
        i = write_index(frame_number + 1);
        if (i >= 0) begin
          tb_becrux_rvb.lane_write(0, LANE_CONTROL, 1);
          send_words(i);
        end
        if (frame_number + 1 == read_frame) begin
          tb_becrux_rvb.context_write(0, 1, FIELD_ENABLE, 1);
          tb_becrux_rvb.lane_write(0, LANE_CONTROL, 1);
        end
        cut_frame();
      end
    end
    tb_becrux_rvb.wait_until_cycle(frame_begin + 1000);
    tb_becrux_rvb.lane_write(0, LANE_CONTROL, 0);

    // taps against the samples written one delay earlier
    foreach (tb_becrux_rvb.sample_out.received[w])
      if (tb_becrux_rvb.sample_out.received[w][39:37] == 3'd0)
        words.push_back(tb_becrux_rvb.sample_out.received[w]);
    check(words.size() == 4,
          $sformatf("frame_align: lane 0 gave %0d words, expected 4 in frame %0d", words.size(),
                    read_frame));
    for (int s = 0; s < 4 && s < words.size(); s++) begin
      target = read_frame - delay[s];
      i = write_index(target);
      check(words[s][55:40] == 16'(read_frame) && words[s][36:32] == {1'(s % 2), 4'd1},
            $sformatf("frame_align: word %0d is %016h, expected frame %0d, context 1 channel %0d",
                      s, words[s], read_frame, s % 2));
      check(words[s][31:0] === written[s][i],
            $sformatf("frame_align: stream %0d tap (delay %0d) in frame %0d reads %08h, %s", s,
                      delay[s], read_frame, words[s][31:0],
                      $sformatf("expected %08h written in frame %0d; it read %s", written[s][i],
                                target, describe(words[s][31:0]))));
    end

    // one block of each stream reached DRAM
    for (int s = 0; s < 4; s++) begin
      blocks = 0;
      foreach (tb_becrux_rvb.axi.write_requests[w])
        if (tb_becrux_rvb.axi.write_requests[w].address >= stream_base(s)
            && tb_becrux_rvb.axi.write_requests[w].address < stream_base(s) + 32'(16 * LINE_WORDS))
          blocks++;
      check(blocks == 1, $sformatf("frame_align: stream %0d wrote %0d blocks to DRAM, expected 1",
                                   s, blocks));
    end

    for (int s = 0; s < 4; s++)
      tb_becrux_rvb.regs.expect_read(stream_reg(s, STREAM_STATUS), 32'h7, 32'h0,
                                     $sformatf("frame_align: stream %0d status", s));
    tb_becrux_rvb.regs.expect_read(16'hF1C1, 32'hFFFF, 0, "frame_align: ring underruns");
    tb_becrux_rvb.regs.expect_read(16'hF1C4, 32'hFFFF, 0, "frame_align: dropped words");
    tb_becrux_rvb.lane_tests.expect_flags(0, 8'h20, 8'h00, "frame_align");
  endtask

endmodule
