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

  logic core_reset;
  logic reg_reset;
  logic sout_held;
  logic [3:0] lane_valid;

  assign core_reset = !rst_core_n;
  assign reg_reset = !rst_reg_n;

  assign sin_ready = !core_reset;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rvb_lane u_lane (
      .clk       (clk_core),
      .rst       (core_reset),
      .in_valid  (sin_valid),
      .out_valid (lane_valid[lane])
    );
  end

  assign sout_held = |lane_valid;
  assign sout_valid = sout_held && !core_reset;
  assign sout_data = '0;

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  assign reg_rdata = 32'hBEC5_0002;

  assign {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache,
          m_axi_awprot, m_axi_awvalid} = '0;
  assign {m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_bready} = '0;
  assign {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache,
          m_axi_arprot, m_axi_arvalid, m_axi_rready} = '0;
  assign scan_out = '0;

endmodule
