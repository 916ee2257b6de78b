`timescale 1ns/1ps

module tb_reset_x;

  localparam logic [15:0] IDENTIFICATION = 16'hF201;
  localparam int REPORT_LIMIT = 20;

  // minimum reset lengths
  localparam realtime CORE_RESET_NS = 10.0;
  localparam realtime AXI_RESET_NS = 2.0;
  localparam realtime REG_RESET_NS = 10.0;

  logic          clk_core = 1'b0;
  logic          clk_axi = 1'b0;
  logic          clk_reg = 1'b0;
  logic          rst_core_n = 1'b1;
  logic          rst_axi_n = 1'b1;
  logic          rst_reg_n = 1'b1;

  logic          sin_valid = 1'b0;
  wire           sin_ready;
  logic [63:0]   sin_data = '0;
  logic          sin_frame = 1'b0;
  wire           sout_valid;
  logic          sout_ready = 1'b1;
  wire  [63:0]   sout_data;

  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  wire  [3:0]    m_axi_awid;
  wire  [31:0]   m_axi_awaddr;
  wire  [7:0]    m_axi_awlen;
  wire  [2:0]    m_axi_awsize;
  wire  [1:0]    m_axi_awburst;
  wire           m_axi_awlock;
  wire  [3:0]    m_axi_awcache;
  wire  [2:0]    m_axi_awprot;
  wire           m_axi_awvalid;
  logic          m_axi_awready = 1'b1;
  wire  [127:0]  m_axi_wdata;
  wire  [15:0]   m_axi_wstrb;
  wire           m_axi_wlast;
  wire           m_axi_wvalid;
  logic          m_axi_wready = 1'b1;
  logic [3:0]    m_axi_bid = '0;
  logic [1:0]    m_axi_bresp = '0;
  logic          m_axi_bvalid = 1'b0;
  wire           m_axi_bready;
  wire  [3:0]    m_axi_arid;
  wire  [31:0]   m_axi_araddr;
  wire  [7:0]    m_axi_arlen;
  wire  [2:0]    m_axi_arsize;
  wire  [1:0]    m_axi_arburst;
  wire           m_axi_arlock;
  wire  [3:0]    m_axi_arcache;
  wire  [2:0]    m_axi_arprot;
  wire           m_axi_arvalid;
  logic          m_axi_arready = 1'b1;
  logic [3:0]    m_axi_rid = '0;
  logic [127:0]  m_axi_rdata = '0;
  logic [1:0]    m_axi_rresp = '0;
  logic          m_axi_rlast = 1'b0;
  logic          m_axi_rvalid = 1'b0;
  wire           m_axi_rready;

`ifdef BECRUX_RVB_LANES
  localparam int SCAN_CHAINS = 24 + 13 * `BECRUX_RVB_LANES;
`else
  localparam int SCAN_CHAINS = 36;
`endif
  wire  [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // clocks at their functional periods, out of phase with each other
  initial begin
    #0.13;
    forever #0.434 clk_core = !clk_core;
  end

  initial begin
    #0.31;
    forever #0.5 clk_axi = !clk_axi;
  end

  initial begin
    #1.7;
    forever #2.5 clk_reg = !clk_reg;
  end

  string phase = "power-up";
  bit    checking = 1'b0;
  int    checks = 0;
  int    failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("RESET-X FAIL at %0.3f ns (%s): %s", $realtime, phase, text);
    end
  endfunction

  // narrower values are zero-extended, so only their own bits can be unknown
  function automatic void expect_known(string name, logic [127:0] value);
    checks++;
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown (%h)", name, value));
    end
  endfunction

  function automatic void expect_low(string name, logic value);
    checks++;
    if (value !== 1'b0) begin
      fail($sformatf("%s is %b in reset", name, value));
    end
  endfunction

  function automatic void check_core(bit in_reset);
    expect_known("sin_ready", sin_ready);
    expect_known("sout_valid", sout_valid);
    if (sout_valid === 1'b1) begin
      expect_known("sout_data", sout_data);
    end
    if (in_reset) begin
      expect_low("sin_ready", sin_ready);
      expect_low("sout_valid", sout_valid);
    end
  endfunction

  function automatic void check_reg(bit in_reset);
    expect_known("reg_ack", reg_ack);
    if (reg_ack === 1'b1) begin
      expect_known("reg_rdata", reg_rdata);
    end
    if (in_reset) begin
      expect_low("reg_ack", reg_ack);
    end
  endfunction

  function automatic void check_axi(bit in_reset);
    expect_known("m_axi_awvalid", m_axi_awvalid);
    expect_known("m_axi_wvalid", m_axi_wvalid);
    expect_known("m_axi_bready", m_axi_bready);
    expect_known("m_axi_arvalid", m_axi_arvalid);
    expect_known("m_axi_rready", m_axi_rready);
    if (m_axi_awvalid === 1'b1) begin
      expect_known("m_axi_aw payload", {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                                        m_axi_awlock, m_axi_awcache, m_axi_awprot});
    end
    if (m_axi_wvalid === 1'b1) begin
      expect_known("m_axi_wdata", m_axi_wdata);
      expect_known("m_axi_wstrb and wlast", {m_axi_wstrb, m_axi_wlast});
    end
    if (m_axi_arvalid === 1'b1) begin
      expect_known("m_axi_ar payload", {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                                        m_axi_arlock, m_axi_arcache, m_axi_arprot});
    end
    if (in_reset) begin
      expect_low("m_axi_awvalid", m_axi_awvalid);
      expect_low("m_axi_wvalid", m_axi_wvalid);
      expect_low("m_axi_bready", m_axi_bready);
      expect_low("m_axi_arvalid", m_axi_arvalid);
      expect_low("m_axi_rready", m_axi_rready);
    end
  endfunction

  // held flags rise just after the pin falls, so that an edge in the same step is judged as before it
  bit core_held = 1'b0;
  bit axi_held = 1'b0;
  bit reg_held = 1'b0;

  always @(posedge clk_core) begin
    if (checking) begin
      check_core(core_held);
    end
  end

  always @(posedge clk_reg) begin
    if (checking) begin
      check_reg(reg_held);
    end
  end

  always @(posedge clk_axi) begin
    if (checking) begin
      check_axi(axi_held);
    end
  end

  task automatic reset_pulse(bit core, bit axi, bit register);
    realtime length;
    length = 0.0;
    if (core) begin
      rst_core_n = 1'b0;
      length = CORE_RESET_NS;
    end
    if (axi) begin
      rst_axi_n = 1'b0;
      length = length > AXI_RESET_NS ? length : AXI_RESET_NS;
    end
    if (register) begin
      rst_reg_n = 1'b0;
      length = length > REG_RESET_NS ? length : REG_RESET_NS;
    end

    // handshake outputs fall with the pin, before any edge
    #0.001;
    core_held = core;
    axi_held = axi;
    reg_held = register;
    if (core) begin
      check_core(1'b1);
    end
    if (axi) begin
      check_axi(1'b1);
    end
    if (register) begin
      check_reg(1'b1);
    end
    checking = 1'b1;

    #(length - 0.001);
    core_held = 1'b0;
    axi_held = 1'b0;
    reg_held = 1'b0;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) begin
      @(posedge clk_reg);
    end
  endtask

  task automatic request(logic [15:0] address);
    @(posedge clk_reg);
    reg_we <= 1'b0;
    reg_addr <= address;
    reg_req <= 1'b1;
  endtask

  task automatic release_request();
    int cycles;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 40) begin
      @(posedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      fail("reg_ack did not fall after reg_req fell");
    end
  endtask

  // a read of the identification register, which holds 0xBEC5 in its upper half
  task automatic read_identification();
    int cycles;
    request(IDENTIFICATION);
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 60) begin
      @(posedge clk_reg);
      cycles++;
    end
    checks++;
    if (reg_ack !== 1'b1) begin
      fail("no reg_ack for the identification read");
    end else if (reg_rdata[31:16] !== 16'hBEC5) begin
      fail($sformatf("identification read returned %h", reg_rdata));
    end
    release_request();
  endtask

  initial begin
    // power-up with every pin high, so that every flop starts unknown
    #20.0;

    phase = "all resets together from power-up";
    reset_pulse(1'b1, 1'b1, 1'b1);
    wait_reg_cycles(8);
    read_identification();

    phase = "core reset alone, register read in flight";
    fork
      read_identification();
      begin
        wait_reg_cycles(3);
        reset_pulse(1'b1, 1'b0, 1'b0);
      end
    join
    wait_reg_cycles(4);
    read_identification();

    phase = "AXI reset alone";
    reset_pulse(1'b0, 1'b1, 1'b0);
    wait_reg_cycles(8);
    read_identification();

    phase = "register reset alone, register read in flight";
    request(IDENTIFICATION);
    wait_reg_cycles(4);
    reset_pulse(1'b0, 1'b0, 1'b1);
    release_request();
    wait_reg_cycles(4);
    read_identification();

    phase = "all resets together";
    reset_pulse(1'b1, 1'b1, 1'b1);
    wait_reg_cycles(8);
    read_identification();

    if (failures > 0) begin
      $error("RESET-X FAIL: %0d of %0d checks failed", failures, checks);
    end else begin
      $display("RESET-X PASS: %0d checks", checks);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $error("RESET-X FAIL: watchdog in phase '%s'", phase);
    $finish;
  end

endmodule
