module tb_case;
  import bench_pkg::*;

  typedef struct {
    longint      key;
    int          frame;
    int          cycle;
    logic [63:0] data;
  } input_t;

  logic [47:0] setup_writes [$];
  logic [47:0] start_writes [$];
  logic [47:0] reads [$];
  logic [79:0] run_writes [$];
  bit writes_done = 0;
  bit early_writes_done = 0;
  bit frames_placed = 0;
  logic [31:0] meta [$];
  logic [95:0] input_lines [$];
  logic [63:0] expect_lines [$];
  input_t inputs [$];

  // reads a hex file of one value a line; lines of all f end it
  task automatic read_hex(input string path, input int digits, output logic [127:0] values [$],
                          output bit found);
    int fd;
    string line;
    logic [127:0] value;
    values.delete();
    found = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    found = 1;
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) != 1)
        continue;
      if (value == ({128{1'b1}} >> (128 - 4 * digits)))
        break;
      values.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load(input string folder, output bit complete);
    logic [127:0] values [$];
    bit found;
    complete = 1;

    read_hex({folder, "/setup.hex"}, 12, values, found);
    complete &= found;
    setup_writes.delete();
    foreach (values[i])
      setup_writes.push_back(values[i][47:0]);

    read_hex({folder, "/start.hex"}, 12, values, found);
    complete &= found;
    start_writes.delete();
    foreach (values[i])
      start_writes.push_back(values[i][47:0]);

    read_hex({folder, "/input.hex"}, 24, values, found);
    complete &= found;
    inputs.delete();
    foreach (values[i]) begin
      input_t word;
      word.frame = (values[i][95:80] == 16'hFFFF) ? -1 : int'(values[i][95:80]);
      word.cycle = int'(values[i][79:64]);
      word.data = values[i][63:0];
      word.key = longint'(word.frame + 1) * FRAME_CYCLES + longint'(word.cycle);
      inputs.push_back(word);
    end
    inputs.sort() with (item.key);

    read_hex({folder, "/expect.hex"}, 16, values, found);
    complete &= found;
    expect_lines.delete();
    foreach (values[i])
      expect_lines.push_back(values[i][63:0]);

    read_hex({folder, "/meta.hex"}, 8, values, found);
    complete &= found && values.size() > 0;
    meta.delete();
    foreach (values[i])
      meta.push_back(values[i][31:0]);

    read_hex({folder, "/reads.hex"}, 12, values, found);
    reads.delete();
    foreach (values[i])
      reads.push_back(values[i][47:0]);

    read_hex({folder, "/writes.hex"}, 20, values, found);
    run_writes.delete();
    foreach (values[i])
      run_writes.push_back(values[i][79:0]);
  endtask

  // register writes while the lanes run, each started in its frame cycle or as soon
  // as the one before it has finished
  task automatic apply_run_writes(input string name);
    longint target;
    longint queued;
    longint started;
    int frame;
    int last_frame;
    writes_done = 0;
    early_writes_done = 0;
    queued = 0;
    last_frame = -2;
    foreach (run_writes[i]) begin
      frame = (run_writes[i][79:64] == 16'hFFFF) ? -1 : int'(run_writes[i][79:64]);
      if (frame >= 0) begin
        early_writes_done = 1;
        wait (frames_placed);
      end
      target = frame_start_cycle(frame + 1) + longint'(run_writes[i][63:48]);

      // A write may begin 150 cycles after the one before it in its frame and land 1,000
      // cycles after that, as the generator allows, so its bound counts from its turn.
      if (frame != last_frame || target > queued)
        queued = target;
      last_frame = frame;
      tb_becrux_rvb.wait_until_cycle(target);
      started = core_cycle;
      tb_becrux_rvb.regs.write(run_writes[i][47:32], run_writes[i][31:0]);
      check(core_cycle - queued <= 1500,
            $sformatf("case %s: run write %0d to %04h finished %0d cycles after its turn", name,
                      i, run_writes[i][47:32], core_cycle - queued));
      queued += 150;
      if (started > target + 1)
        note($sformatf("case %s: run write %0d started %0d cycles late", name, i,
                       started - target));
    end
    early_writes_done = 1;
    writes_done = 1;
  endtask

  task automatic run_case(input string name, input bit workload);
    string root;
    string folder;
    bit complete;
    int frames;
    longint pulse;
    longint second_pulse;
    int last_early;
    longint done_cycle;
    logic [31:0] data;
    int smallest;
    logic [63:0] got [$];
    logic [63:0] want [$];
    logic [23:0] case_frame;
    int shown;

    root = "tests/cases";
    if ($value$plusargs("cases=%s", root))
      ;
    folder = {root, "/", name};
    load(folder, complete);
    if (!complete) begin
      fail($sformatf("case %s: setup, start, input, expect or meta file missing", folder));
      return;
    end
    frames = int'(meta[0][31:16]);
    if (meta[0][1] && run_writes.size() == 0)
      fail($sformatf("case %s: flags name writes.hex, which is missing or empty", name));
    if (meta[0][2] && reads.size() == 0)
      fail($sformatf("case %s: flags name reads.hex, which is missing or empty", name));
    note($sformatf("case %s: %0d setup writes, %0d input words, %0d expected words, %0d frames, flags %04h",
                   name, setup_writes.size(), inputs.size(), expect_lines.size(), frames,
                   meta[0][15:0]));

    // traffic at the AXI port as an interconnect may give it
    tb_becrux_rvb.axi.latency_min = 6;
    tb_becrux_rvb.axi.latency_max = 60;
    tb_becrux_rvb.axi.reorder = 1;
    tb_becrux_rvb.axi.aw_ready_percent = 70;
    tb_becrux_rvb.axi.w_ready_percent = 80;
    tb_becrux_rvb.axi.ar_ready_percent = 70;
    tb_becrux_rvb.axi.random_fill = 1;
    tb_becrux_rvb.axi.fill_seed = longint'(random32());

    tb_becrux_rvb.reset_and_clear();
    tb_becrux_rvb.sample_out.clear();
    tb_becrux_rvb.sample_in.late = 0;

    // a case made for another LANES may have a sibling folder made for this one
    if (meta[0][15:12] != 0 && int'(meta[0][15:12]) != tb_becrux_rvb.lanes) begin
      folder = $sformatf("%s/%s_l%0d", root, name, tb_becrux_rvb.lanes);
      load(folder, complete);
      if (!complete || (meta[0][15:12] != 0 && int'(meta[0][15:12]) != tb_becrux_rvb.lanes)) begin
        fail($sformatf("case %s was made for another LANES than the design's %0d, and %s is missing",
                       name, tb_becrux_rvb.lanes, folder));
        return;
      end
      frames = int'(meta[0][31:16]);
      note($sformatf("case %s: taken from %s", name, folder));
    end
    foreach (setup_writes[i])
      tb_becrux_rvb.regs.write(setup_writes[i][47:32], setup_writes[i][31:0]);

    // frame index 0 holds the start writes, case frame f is frame index f + 1
    pulse = core_cycle + 40;
    tb_becrux_rvb.sample_in.pulse_frame(pulse);
    frame_origin = pulse;
    short_frame_begin = -1;
    frames_placed = 0;
    last_early = 0;
    foreach (inputs[i])
      if (inputs[i].frame < 0) begin
        tb_becrux_rvb.sample_in.schedule(pulse + longint'(inputs[i].cycle), inputs[i].data);
        if (inputs[i].cycle > last_early)
          last_early = inputs[i].cycle;
      end
    // start writes at once, so that run writes early in frame -1 keep their cycles; the
    // frame number is read once those have gone
    tb_becrux_rvb.wait_until_cycle(pulse + 4);
    foreach (start_writes[i])
      tb_becrux_rvb.regs.write(start_writes[i][47:32], start_writes[i][31:0]);
    done_cycle = core_cycle;
    check(done_cycle < frame_start_cycle(0) + 4000,
          $sformatf("case %s: start writes ended %0d cycles into the frame", name,
                    done_cycle - frame_origin));
    early_writes_done = 0;
    fork
      apply_run_writes(name);
    join_none
    tb_becrux_rvb.wait_until_cycle(frame_start_cycle(0) + 3000);
    tb_becrux_rvb.regs.read(GLOBAL_FRAME, data);
    check(core_cycle < frame_start_cycle(1) - 100,
          $sformatf("case %s: frame number read after frame -1", name));
    frame_number_origin = int'(data[31:16]);

    // The lanes are stopped in frame -1, so a second pulse ends it once its writes and
    // input words are in, and case frame 0 begins at that pulse.
    wait (early_writes_done);
    tb_becrux_rvb.wait_until_cycle(pulse + longint'(last_early));
    while (!tb_becrux_rvb.sample_in.idle())
      @(posedge tb_becrux_rvb.clk_core);
    second_pulse = core_cycle + 100;
    tb_becrux_rvb.sample_in.pulse_frame(second_pulse);
    short_frame_begin = pulse;
    frame_origin = second_pulse - FRAME_CYCLES;
    foreach (inputs[i])
      if (inputs[i].frame >= 0)
        tb_becrux_rvb.sample_in.schedule(frame_start_cycle(inputs[i].frame + 1)
                                         + longint'(inputs[i].cycle), inputs[i].data);
    frames_placed = 1;

    // throughput after a whole running frame
    if (workload) begin
      tb_becrux_rvb.wait_frame(2, 2000);
      smallest = FRAME_CYCLES;
      for (int l = 0; l < tb_becrux_rvb.lanes; l++) begin
        tb_becrux_rvb.lane_read(l, LANE_SLOTS, data);
        note($sformatf("lane %0d: %0d slots in the last frame", l, data[14:0]));
        if (int'(data[14:0]) < smallest)
          smallest = int'(data[14:0]);
      end
      $display("FIGURE lane_slots_per_frame %0d", smallest);
    end

    tb_becrux_rvb.wait_frame(frames + 1, 400);
    while (!writes_done)
      @(posedge tb_becrux_rvb.clk_core);
    check(tb_becrux_rvb.sample_in.late == 0,
          $sformatf("case %s: %0d input words were taken late", name,
                    tb_becrux_rvb.sample_in.late));

    // outputs in order within each lane, frame tags as case frames
    for (int l = 0; l < tb_becrux_rvb.lanes; l++) begin
      got.delete();
      want.delete();
      foreach (tb_becrux_rvb.sample_out.received[i]) begin
        logic [63:0] word;
        word = tb_becrux_rvb.sample_out.received[i];
        if (int'(word[39:37]) != l)
          continue;
        case_frame = word[63:40] - tb_becrux_rvb.frame_number(1);
        if ($signed(case_frame) < 0)
          fail($sformatf("case %s: lane %0d word %016h before case frame 0", name, l, word));
        else if (int'(case_frame) < frames)
          got.push_back({case_frame, word[39:0]});
      end
      foreach (expect_lines[i])
        if (expect_lines[i][39:37] == l[2:0])
          want.push_back(expect_lines[i]);
      check(got.size() == want.size(),
            $sformatf("case %s: lane %0d gave %0d words, expected %0d", name, l, got.size(),
                      want.size()));
      shown = 0;
      for (int i = 0; i < got.size() && i < want.size(); i++)
        if (got[i] !== want[i]) begin
          if (shown < 4)
            fail($sformatf("case %s: lane %0d word %0d is %016h, expected %016h", name, l, i,
                           got[i], want[i]));
          shown++;
        end
      if (shown > 4)
        fail($sformatf("case %s: lane %0d has %0d wrong words in all", name, l, shown));
    end

    foreach (reads[i])
      tb_becrux_rvb.regs.expect_read(reads[i][47:32], 32'hFFFF_FFFF, reads[i][31:0],
                                     $sformatf("case %s read %0d", name, i));
  endtask

  // several cases in one run, named by +case_list=a,b,c
  task automatic run_cases();
    string list;
    string name;
    list = "allpass,bank_collision,input_drop,lfo_boundary,overrun,running_writes,secded";
    if ($value$plusargs("case_list=%s", list))
      ;
    name = "";
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) begin
          note($sformatf("case %s", name));
          run_case(name, 0);
        end
        name = "";
      end else
        name = {name, string'(list[i])};
  endtask

endmodule
