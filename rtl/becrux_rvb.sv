module becrux_rvb #(
`ifdef BECRUX_RVB_LANES
  localparam int LANES = `BECRUX_RVB_LANES,
  localparam int HUB_CHAINS = 24,
  localparam int LANE_CHAINS = 13,
  localparam int CHAINS = HUB_CHAINS + LANES * LANE_CHAINS
`else
  parameter int LANES = 2
`endif
) (
  input  logic          clk_core,
  input  logic          clk_axi,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_axi_n,
  input  logic          rst_reg_n,

  input  logic          sin_valid,
  output logic          sin_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]   sin_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          sin_frame,
  output logic          sout_valid,
  input  logic          sout_ready,
  output logic [63:0]   sout_data,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  output logic [3:0]    m_axi_awid,
  output logic [31:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awlock,
  output logic [3:0]    m_axi_awcache,
  output logic [2:0]    m_axi_awprot,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [127:0]  m_axi_wdata,
  output logic [15:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  output logic [3:0]    m_axi_arid,
  output logic [31:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arlock,
  output logic [3:0]    m_axi_arcache,
  output logic [2:0]    m_axi_arprot,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [127:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  input  logic          scan_en,
  input  logic          test_mode,
`ifdef BECRUX_RVB_LANES
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0] scan_out
`else
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]   scan_out
`endif
);

  logic                rst_core;
  logic                rst_axi;
  logic                rst_reg;
  logic                core_rst_axi;
  logic                core_rst_reg;
  logic                axi_rst_core;

  logic [14:0]         frame_cycle;
  logic                frame_start;
  logic [23:0]         frame_number;
  logic                frame_slip;

  logic                req_level;
  logic                req_we;
  logic [15:0]         req_addr;
  logic [31:0]         req_wdata;
  logic                ack_level;
  logic [31:0]         ack_rdata;

  logic [LANES-1:0]    lane_bus_valid;
  logic                global_bus_valid;
  logic                bus_we;
  logic [11:0]         bus_addr;
  logic [31:0]         bus_wdata;
  logic [32*LANES-1:0] lane_bus_rdata;
  logic [31:0]         global_bus_rdata;
  logic                cache_bus_valid;
  logic                cache_bus_we;
  logic [8:0]          cache_bus_addr;
  logic [31:0]         cache_bus_wdata;
  logic [31:0]         cache_bus_rdata;

  logic [LANES-1:0]    in_valid;
  logic [3:0]          in_context;
  logic                in_channel;
  logic [31:0]         in_sample;
  logic [LANES-1:0]    out_valid;
  logic [37*LANES-1:0] out_word;
  logic [LANES-1:0]    out_pop;

  logic [LANES-1:0]    ext_rd_valid;
  logic [3*LANES-1:0]  ext_rd_stream;
  logic [LANES-1:0]    ext_rd_older;
  logic [32*LANES-1:0] ext_rd_data;
  logic [LANES-1:0]    ext_rd_miss;
  logic [LANES-1:0]    ext_wr_valid;
  logic [3*LANES-1:0]  ext_wr_stream;
  logic [32*LANES-1:0] ext_wr_data;

  logic [LANES-1:0]    running;
  logic [LANES-1:0]    clear_busy;

`ifdef BECRUX_RVB_LANES
  logic [LANES-1:0]    run_ready;
  logic [LANES-1:0]    running_frame;
  logic [23:0]         lane_frame_number;

  // The hub's chains are stitched in the layout. Each lane chain has its own pair of ports.
  logic [LANES*LANE_CHAINS-1:0] lane_scan_out;

  assign scan_out = {lane_scan_out, HUB_CHAINS'(0)};

  // The lanes see the frame one cycle after the counter. Their run state is kept here from
  // run_ready, which each lane takes at its own boundary, so alignment sees a lane's start and
  // stop in the boundary cycle of the counter, as in the flat engine.
  assign running = frame_start ? run_ready : running_frame;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      running_frame <= '0;
    end else begin
      running_frame <= running;
    end
  end

  // output words are tagged with the frame of their lane
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      lane_frame_number <= '0;
    end else begin
      lane_frame_number <= frame_number;
    end
  end
`else
  // chains are stitched in the layout
  assign scan_out = '0;
`endif

  // resets in their own domains
  rvb_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  rvb_reset_sync u_reset_sync_axi (
    .clk       (clk_axi),
    .rst_n     (rst_axi_n),
    .test_mode (test_mode),
    .rst       (rst_axi)
  );

  rvb_reset_sync u_reset_sync_reg (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .rst       (rst_reg)
  );

  // resets seen from another domain read as asserted while the receiving domain is itself in
  // reset, so that no domain leaves its own reset believing the other one running.
  rvb_sync #(.RESET_VALUE(1'b1)) u_core_rst_axi_sync (
    .clk (clk_axi),
    .rst (rst_axi),
    .d   (rst_core),
    .q   (core_rst_axi)
  );

  rvb_sync #(.RESET_VALUE(1'b1)) u_core_rst_reg_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (rst_core),
    .q   (core_rst_reg)
  );

  rvb_sync #(.RESET_VALUE(1'b1)) u_axi_rst_core_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (rst_axi),
    .q   (axi_rst_core)
  );

  // frame timing
  rvb_frame_counter u_frame_counter (
    .clk          (clk_core),
    .rst          (rst_core),
    .sin_frame    (sin_frame),
    .any_running  (|running),
    .frame_cycle  (frame_cycle),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_slip   (frame_slip)
  );

  // register port
  rvb_reg_port u_reg_port (
    .clk           (clk_reg),
    .rst           (rst_reg),
    .core_in_reset (core_rst_reg),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .req_level     (req_level),
    .req_we        (req_we),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_level     (ack_level),
    .ack_rdata     (ack_rdata)
  );

  rvb_reg_core #(.LANES(LANES)) u_reg_core (
    .clk              (clk_core),
    .rst              (rst_core),
    .req_level        (req_level),
    .req_we           (req_we),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_level        (ack_level),
    .ack_rdata        (ack_rdata),
    .lane_bus_valid   (lane_bus_valid),
    .global_bus_valid (global_bus_valid),
    .bus_we           (bus_we),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .lane_bus_rdata   (lane_bus_rdata),
    .global_bus_rdata (global_bus_rdata)
  );

  rvb_global_regs #(.LANES(LANES)) u_global_regs (
    .clk             (clk_core),
    .rst             (rst_core),
    .bus_valid       (global_bus_valid),
    .bus_we          (bus_we),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_rdata       (global_bus_rdata),
    .cache_bus_valid (cache_bus_valid),
    .cache_bus_we    (cache_bus_we),
    .cache_bus_addr  (cache_bus_addr),
    .cache_bus_wdata (cache_bus_wdata),
    .cache_bus_rdata (cache_bus_rdata),
    .frame_cycle     (frame_cycle),
    .frame_number    (frame_number[15:0]),
    .frame_slip      (frame_slip),
    .clear_busy      (|clear_busy)
  );

  // sample streams
  rvb_stream_in #(.LANES(LANES)) u_stream_in (
    .clk        (clk_core),
    .rst        (rst_core),
    .sin_valid  (sin_valid),
    .sin_ready  (sin_ready),
    .sin_data   (sin_data[39:0]),
    .in_valid   (in_valid),
    .in_context (in_context),
    .in_channel (in_channel),
    .in_sample  (in_sample)
  );

  rvb_stream_out #(.LANES(LANES)) u_stream_out (
    .clk          (clk_core),
    .rst          (rst_core),
    .out_valid    (out_valid),
    .out_word     (out_word),
    .out_pop      (out_pop),
`ifdef BECRUX_RVB_LANES
    .frame_number (lane_frame_number),
`else
    .frame_number (frame_number),
`endif
    .sout_valid   (sout_valid),
    .sout_ready   (sout_ready),
    .sout_data    (sout_data)
  );

  // lanes
`ifdef BECRUX_RVB_LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rvb_lane u_lane (
      .clk           (clk_core),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .scan_in       (scan_in[HUB_CHAINS + LANE_CHAINS*lane +: LANE_CHAINS]),
      .scan_out      (lane_scan_out[LANE_CHAINS*lane +: LANE_CHAINS]),
      .frame_cycle   (frame_cycle),
      .frame_start   (frame_start),
      .bus_valid     (lane_bus_valid[lane]),
      .bus_we        (bus_we),
      .bus_addr      (bus_addr),
      .bus_wdata     (bus_wdata),
      .bus_rdata     (lane_bus_rdata[32*lane +: 32]),
      .in_valid      (in_valid[lane]),
      .in_context    (in_context),
      .in_channel    (in_channel),
      .in_sample     (in_sample),
      .out_valid     (out_valid[lane]),
      .out_word      (out_word[37*lane +: 37]),
      .out_pop       (out_pop[lane]),
      .ext_rd_valid  (ext_rd_valid[lane]),
      .ext_rd_stream (ext_rd_stream[3*lane +: 3]),
      .ext_rd_older  (ext_rd_older[lane]),
      .ext_rd_data   (ext_rd_data[32*lane +: 32]),
      .ext_rd_miss   (ext_rd_miss[lane]),
      .ext_wr_valid  (ext_wr_valid[lane]),
      .ext_wr_stream (ext_wr_stream[3*lane +: 3]),
      .ext_wr_data   (ext_wr_data[32*lane +: 32]),
      .run_ready     (run_ready[lane]),
      .clear_busy    (clear_busy[lane])
    );
  end
`else
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rvb_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk           (clk_core),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .frame_cycle   (frame_cycle),
      .frame_start   (frame_start),
      .frame_number  (frame_number),
      .bus_valid     (lane_bus_valid[lane]),
      .bus_we        (bus_we),
      .bus_addr      (bus_addr),
      .bus_wdata     (bus_wdata),
      .bus_rdata     (lane_bus_rdata[32*lane +: 32]),
      .in_valid      (in_valid[lane]),
      .in_context    (in_context),
      .in_channel    (in_channel),
      .in_sample     (in_sample),
      .out_valid     (out_valid[lane]),
      .out_word      (out_word[37*lane +: 37]),
      .out_pop       (out_pop[lane]),
      .ext_rd_valid  (ext_rd_valid[lane]),
      .ext_rd_stream (ext_rd_stream[3*lane +: 3]),
      .ext_rd_older  (ext_rd_older[lane]),
      .ext_rd_data   (ext_rd_data[32*lane +: 32]),
      .ext_rd_miss   (ext_rd_miss[lane]),
      .ext_wr_valid  (ext_wr_valid[lane]),
      .ext_wr_stream (ext_wr_stream[3*lane +: 3]),
      .ext_wr_data   (ext_wr_data[32*lane +: 32]),
      .running       (running[lane]),
      .clear_busy    (clear_busy[lane])
    );
  end
`endif

  // line cache and AXI4 master
  rvb_line_cache #(.LANES(LANES)) u_line_cache (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .clk_axi       (clk_axi),
    .rst_axi       (rst_axi),
    .core_rst_axi  (core_rst_axi),
    .axi_rst_core  (axi_rst_core),
    .scan_en       (scan_en),
    .frame_cycle   (frame_cycle),
    .frame_start   (frame_start),
    .ext_rd_valid  (ext_rd_valid),
    .ext_rd_stream (ext_rd_stream),
    .ext_rd_older  (ext_rd_older),
    .ext_rd_data   (ext_rd_data),
    .ext_rd_miss   (ext_rd_miss),
    .ext_wr_valid  (ext_wr_valid),
    .ext_wr_stream (ext_wr_stream),
    .ext_wr_data   (ext_wr_data),
    .bus_valid     (cache_bus_valid),
    .bus_we        (cache_bus_we),
    .bus_addr      (cache_bus_addr),
    .bus_wdata     (cache_bus_wdata),
    .bus_rdata     (cache_bus_rdata),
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
    .m_axi_rready  (m_axi_rready)
  );

endmodule
