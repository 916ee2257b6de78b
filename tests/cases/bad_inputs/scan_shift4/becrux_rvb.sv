module becrux_rvb (
  input  logic          clk_core,
  input  logic          clk_axi,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_axi_n,
  input  logic          rst_reg_n,

  input  logic          sin_valid,
  output logic          sin_ready,
  input  logic [63:0]   sin_data,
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
  input  logic [75:0]   scan_in,
  output logic [75:0]   scan_out
);

  logic [51:0] lane_scan_in;

  // the hub's chains, two scan flops each
  for (genvar chain = 0; chain < 24; chain++) begin : g_chain
    wire first_qn;

    SDFHx1_ASAP7_75t_R u_first (
      .CLK (clk_core),
      .D   (1'b0),
      .SE  (scan_en),
      .SI  (scan_in[chain]),
      .QN  (first_qn)
    );

    SDFHx1_ASAP7_75t_R u_second (
      .CLK (clk_core),
      .D   (1'b0),
      .SE  (scan_en),
      .SI  (first_qn),
      .QN  (scan_out[chain])
    );
  end

  // the fault: the inputs of chains 7 and 8 of lane 2 are crossed
  always_comb begin
    lane_scan_in = scan_in[75:24];
    lane_scan_in[2*13 + 7] = scan_in[24 + 2*13 + 8];
    lane_scan_in[2*13 + 8] = scan_in[24 + 2*13 + 7];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rvb_lane u_lane (
      .clk      (clk_core),
      .scan_en  (scan_en),
      .scan_in  (lane_scan_in[13*lane +: 13]),
      .scan_out (scan_out[24 + 13*lane +: 13])
    );
  end

  assign sin_ready = 1'b0;
  assign sout_valid = 1'b0;
  assign sout_data = '0;
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache,
          m_axi_awprot, m_axi_awvalid} = '0;
  assign {m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_bready} = '0;
  assign {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache,
          m_axi_arprot, m_axi_arvalid, m_axi_rready} = '0;

endmodule
