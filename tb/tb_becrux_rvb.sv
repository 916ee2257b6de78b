`timescale 1ns/1ps

module tb_becrux_rvb;
  import bench_pkg::*;

  logic         clk_core = 0;
  logic         clk_axi = 0;
  logic         clk_reg = 0;
  logic         rst_core_n = 0;
  logic         rst_axi_n = 0;
  logic         rst_reg_n = 0;

  logic         sin_valid;
  logic         sin_ready;
  logic [63:0]  sin_data;
  logic         sin_frame;
  logic         sout_valid;
  logic         sout_ready;
  logic [63:0]  sout_data;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         scan_en = 0;
  logic         test_mode = 0;
`ifdef BECRUX_RVB_LANES
  // hub chains and each lane's own
  localparam int SCAN_CHAINS = 24 + 13 * `BECRUX_RVB_LANES;
`else
  localparam int SCAN_CHAINS = 36;
`endif
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  becrux_rvb dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_reg_n     (rst_reg_n),
    .sin_valid     (sin_valid),
    .sin_ready     (sin_ready),
    .sin_data      (sin_data),
    .sin_frame     (sin_frame),
    .sout_valid    (sout_valid),
    .sout_ready    (sout_ready),
    .sout_data     (sout_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_reg_port regs (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  tb_sample_in sample_in (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .sin_valid  (sin_valid),
    .sin_data   (sin_data),
    .sin_ready  (sin_ready),
    .sin_frame  (sin_frame)
  );

  tb_sample_out sample_out (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .sout_valid (sout_valid),
    .sout_data  (sout_data),
    .sout_ready (sout_ready)
  );

  tb_axi_slave axi (
    .clk_axi   (clk_axi),
    .rst_axi_n (rst_axi_n),
    .awid      (m_axi_awid),
    .awaddr    (m_axi_awaddr),
    .awlen     (m_axi_awlen),
    .awsize    (m_axi_awsize),
    .awburst   (m_axi_awburst),
    .awlock    (m_axi_awlock),
    .awcache   (m_axi_awcache),
    .awprot    (m_axi_awprot),
    .awvalid   (m_axi_awvalid),
    .awready   (m_axi_awready),
    .wdata     (m_axi_wdata),
    .wstrb     (m_axi_wstrb),
    .wlast     (m_axi_wlast),
    .wvalid    (m_axi_wvalid),
    .wready    (m_axi_wready),
    .bid       (m_axi_bid),
    .bresp     (m_axi_bresp),
    .bvalid    (m_axi_bvalid),
    .bready    (m_axi_bready),
    .arid      (m_axi_arid),
    .araddr    (m_axi_araddr),
    .arlen     (m_axi_arlen),
    .arsize    (m_axi_arsize),
    .arburst   (m_axi_arburst),
    .arlock    (m_axi_arlock),
    .arcache   (m_axi_arcache),
    .arprot    (m_axi_arprot),
    .arvalid   (m_axi_arvalid),
    .arready   (m_axi_arready),
    .rid       (m_axi_rid),
    .rdata     (m_axi_rdata),
    .rresp     (m_axi_rresp),
    .rlast     (m_axi_rlast),
    .rvalid    (m_axi_rvalid),
    .rready    (m_axi_rready)
  );

  tb_port_reset_check port_reset_check (
    .clk_core   (clk_core),
    .clk_axi    (clk_axi),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_axi_n  (rst_axi_n),
    .rst_reg_n  (rst_reg_n),
    .test_mode  (test_mode),
    .sin_ready  (sin_ready),
    .sout_valid (sout_valid),
    .reg_ack    (reg_ack),
    .awvalid    (m_axi_awvalid),
    .wvalid     (m_axi_wvalid),
    .arvalid    (m_axi_arvalid),
    .bready     (m_axi_bready),
    .rready     (m_axi_rready)
  );

  tb_lane_model model ();
  tb_case case_runner ();
  tb_tests_lane lane_tests ();
  tb_tests_external external_tests ();
  tb_tests_reset reset_tests ();
  tb_tests_frame frame_tests ();
  tb_tests_taps tap_tests ();

  // minimum reset lengths: two periods of the slowest clock that must see the reset,
  // or the FIFO reset handshake of the line cache where that is longer
  real core_reset_ns = 10.0;
  real axi_reset_ns = 16.0;
  real reg_reset_ns = 10.0;

  // clocks
  real core_period = 0.868;
  real axi_period = 1.0;
  real reg_period = 5.0;
  string test_name = "workload";
  int seed = 1;
  int lanes = 0;
  real watchdog_us = 1500.0;
  bit settled = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    core_reset_ns = (16.0 * core_period > core_reset_ns) ? 16.0 * core_period : core_reset_ns;
    axi_reset_ns = (8.0 * core_period > axi_reset_ns) ? 8.0 * core_period : axi_reset_ns;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    seed_random(longint'(seed));
  end

  // each clock starts at a random phase, so crossings are met at varied offsets
  initial begin
    #(0.001 * real'(1 + seed % 400));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.001 * real'(1 + (seed * 7) % 900));
    forever #(axi_period / 2.0) clk_axi = ~clk_axi;
  end

  initial begin
    #(0.001 * real'(1 + (seed * 13) % 4900));
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // no unknown output once every domain has been reset
  always @(posedge clk_core)
    if (settled)
      check(!$isunknown({sin_ready, sout_valid, sout_data, scan_out}),
            "core output unknown after reset");

  always @(posedge clk_axi)
    if (settled)
      check(!$isunknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                         m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awvalid, m_axi_wdata,
                         m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_bready, m_axi_arid,
                         m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock,
                         m_axi_arcache, m_axi_arprot, m_axi_arvalid, m_axi_rready}),
            "AXI output unknown after reset");

  always @(posedge clk_reg)
    if (settled)
      check(!$isunknown({reg_ack, reg_rdata}), "register port output unknown after reset");

  task automatic core_reset(input real length_ns);
    rst_core_n = 0;
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic axi_reset(input real length_ns);
    rst_axi_n = 0;
    #(length_ns);
    rst_axi_n = 1;
  endtask

  task automatic reg_reset(input real length_ns);
    rst_reg_n = 0;
    #(length_ns);
    rst_reg_n = 1;
  endtask

  task automatic all_resets();
    fork
      core_reset(core_reset_ns);
      axi_reset(axi_reset_ns);
      reg_reset(reg_reset_ns);
    join
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(posedge clk_core);
  endtask

  task automatic wait_frame(input int frame_index, input int frame_cycle);
    wait_until_cycle(frame_start_cycle(frame_index) + longint'(frame_cycle));
  endtask

  function automatic int frame_index_now();
    return int'((core_cycle - frame_origin) / FRAME_CYCLES);
  endfunction

  function automatic int frame_cycle_now();
    return int'((core_cycle - frame_origin) % FRAME_CYCLES);
  endfunction

  function automatic logic [23:0] frame_number(int frame_index);
    return 24'(frame_number_origin + frame_index);
  endfunction

  task automatic identify();
    logic [31:0] data;
    regs.read(GLOBAL_ID, data);
    check(data[31:16] === ID_SIGNATURE, $sformatf("identification reads %08h", data));
    lanes = int'(data[3:0]);
    if (lanes < 2 || lanes > MAX_LANES) begin
      fail($sformatf("identification gives %0d lanes", lanes));
      lanes = 2;
    end
  endtask

  task automatic wait_clear_done();
    logic [31:0] data;
    longint limit;
    limit = core_cycle + 3 * BANK_WORDS;
    forever begin
      regs.read(GLOBAL_STATUS, data);
      if (data[1] === 1'b0)
        break;
      if (core_cycle > limit) begin
        fail("clear engines still busy after three times 2048 cycles");
        break;
      end
      wait_core_cycles(200);
    end
    for (int l = 0; l < lanes; l++) begin
      regs.read(lane_reg(l, LANE_CONTROL), data);
      check(data[2] === 1'b0, $sformatf("lane %0d clear engine busy after the global bit fell", l));
    end
  endtask

  // power-up or full reset, then the clear engines
  task automatic reset_and_clear();
    settled = 0;
    regs.checking = 0;
    all_resets();
    wait_core_cycles(16);
    settled = 1;
    regs.checking = 1;
    sample_in.checking = 1;
    sample_out.checking = 1;
    axi.checking = 1;
    identify();
    wait_clear_done();
  endtask

  // frame cycle 0 falls on a cycle that the bench chooses; every lane must be stopped
  task automatic align_frames();
    logic [31:0] data;
    longint pulse;
    longint request;
    longint answer;
    int low;
    int high;
    int seen;
    pulse = core_cycle + 40;
    sample_in.pulse_frame(pulse);
    wait_until_cycle(pulse + 200);
    frame_origin = pulse;
    short_frame_begin = -1;
    request = core_cycle;
    regs.read(GLOBAL_FRAME, data);
    answer = core_cycle;
    low = int'(request - pulse) - 2;
    high = int'(answer - pulse);
    seen = int'(data[14:0]);
    check(seen >= low && seen <= high,
          $sformatf("frame cycle %0d read between cycles %0d and %0d after the sin_frame pulse", seen,
                    low, high));
    frame_number_origin = int'(data[31:16]);
  endtask

  // the boundary of the free-running frame counter, found from one read of 0x202; the
  // core takes the read about ten cycles after the call, and its frame runs two
  // cycles behind the ports, so the estimate is within a few cycles
  task automatic find_frames();
    logic [31:0] data;
    longint request;
    request = core_cycle;
    regs.read(GLOBAL_FRAME, data);
    short_frame_begin = -1;
    frame_origin = request + 12 - 2 - longint'(data[14:0]);
    frame_number_origin = int'(data[31:16]);
    if (core_cycle > frame_start_cycle(1) - 2500) begin
      frame_origin += FRAME_CYCLES;
      frame_number_origin++;
      wait_until_cycle(frame_origin + 100);
    end
  endtask

  // after align_frames, a second pulse ends frame 0 early, so frame 1 begins soon;
  // the lanes must stay stopped until then. The cycles are given for two lanes, and
  // every further lane's run request takes one more access.
  task automatic shorten_frame_zero(input int cycles);
    longint pulse;
    pulse = core_cycle + longint'(cycles + 150 * (lanes - 2));
    sample_in.pulse_frame(pulse);
    short_frame_begin = frame_origin;
    frame_origin = pulse - FRAME_CYCLES;
  endtask

  task automatic lane_write(input int lane, input logic [11:0] offset, input logic [31:0] data);
    regs.write(lane_reg(lane, offset), data);
  endtask

  task automatic lane_read(input int lane, input logic [11:0] offset, output logic [31:0] data);
    regs.read(lane_reg(lane, offset), data);
  endtask

  // a context field, mirrored in the model
  task automatic context_write(input int lane, input int k, input int field,
                               input logic [31:0] data);
    regs.write(context_reg(lane, k, field), data);
    model.write_context(lane, k, field, data);
  endtask

  task automatic load_program(input int lane, input int address, input instr_t ops [$]);
    logic [63:0] word;
    for (int i = 0; i < ops.size(); i++) begin
      word = ops[i];
      regs.write(lane_reg(lane, 12'((address + i) * 2)), word[31:0]);
      regs.write(lane_reg(lane, 12'((address + i) * 2 + 1)), word[63:32]);
      model.ucode[lane][(address + i) % PROGRAM_WORDS] = word;
    end
  endtask

  // the words of each lane against the model, in order
  task automatic compare_outputs(input string what, input int first_frame, input int last_frame);
    logic [63:0] got [$];
    logic [63:0] want [$];
    logic [23:0] low;
    logic [23:0] high;
    int shown;
    low = frame_number(first_frame);
    high = frame_number(last_frame);
    check(model.expected.size() > 0, $sformatf("%s: the model expects no output word", what));
    for (int l = 0; l < lanes; l++) begin
      got.delete();
      want.delete();
      foreach (sample_out.received[i])
        if (int'(sample_out.received[i][39:37]) == l && sample_out.received[i][63:40] >= low
            && sample_out.received[i][63:40] <= high)
          got.push_back(sample_out.received[i]);
      foreach (model.expected[i])
        if (int'(model.expected[i][39:37]) == l && model.expected[i][63:40] >= low
            && model.expected[i][63:40] <= high)
          want.push_back(model.expected[i]);
      check(got.size() == want.size(),
            $sformatf("%s: lane %0d gave %0d words in frames %0d to %0d, expected %0d", what, l,
                      got.size(), first_frame, last_frame, want.size()));
      shown = 0;
      for (int i = 0; i < got.size() && i < want.size(); i++)
        if (got[i] !== want[i]) begin
          if (shown < 4)
            fail($sformatf("%s: lane %0d word %0d is %016h, expected %016h", what, l, i, got[i],
                           want[i]));
          shown++;
        end
      if (shown > 4)
        fail($sformatf("%s: lane %0d has %0d wrong words in all", what, l, shown));
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": case_runner.run_case("workload", 1);
      "wb_depth": case_runner.run_case("wb_depth", 0);
      "cases": case_runner.run_cases();
      "bank_collide": lane_tests.bank_collide();
      "wb_burst": lane_tests.wb_burst();
      "datapath": lane_tests.datapath();
      "inputs": lane_tests.inputs();
      "registers": lane_tests.registers();
      "external": external_tests.external_lines();
      "axi_reset": external_tests.axi_resets();
      "streams": external_tests.streams();
      "frame_align": frame_tests.frame_align();
      "stream_taps": tap_tests.stream_taps();
      "external_pairs": tap_tests.external_pairs();
      "read_error_beats": tap_tests.read_error_beats();
      "delay_writes": tap_tests.delay_writes();
      "fill_end_writes": tap_tests.fill_end_writes();
      "reset_alone": reset_tests.resets_alone();
      "reset_cycles": reset_tests.reset_each_cycle();
      "reset_random": reset_tests.resets_random();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // watchdog
  initial begin
    if ($value$plusargs("watchdog_us=%f", watchdog_us))
      ;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);
    rst_core_n = 0;
    rst_axi_n = 0;
    rst_reg_n = 0;
    #(0.5);
    // a run may name several tests joined by '+', which follow one another, each from
    // its own core reset
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          run_test(name);
          name = "";
        end else
          name = {name, string'(test_name[i])};
    end
    wait_core_cycles(50);
    $display("%0d checks, %0d failed, %0d register accesses, %0d core cycles", checks, errors,
             regs.accesses, core_cycle);
    if (errors != 0) begin
      $display("first failure: %s", first_failure);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
