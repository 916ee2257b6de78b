module rvb_axi_master (
  input  logic           clk,
  input  logic           rst,
  input  logic           core_rst,
  input  logic           scan_en,

  input  logic           req_valid,
  input  logic [37:0]    req_data,
  output logic           req_pop,
  input  logic           wdat_valid,
  input  logic [127:0]   wdat_data,
  output logic           wdat_pop,
  output logic           rdat_push,
  output logic [133:0]   rdat_data,
  input  logic [2:0]     rdat_used,
  output logic           bresp_push,
  output logic [4:0]     bresp_data,
  input  logic [2:0]     bresp_used,

  output logic [3:0]     m_axi_awid,
  output logic [31:0]    m_axi_awaddr,
  output logic [7:0]     m_axi_awlen,
  output logic [2:0]     m_axi_awsize,
  output logic [1:0]     m_axi_awburst,
  output logic           m_axi_awlock,
  output logic [3:0]     m_axi_awcache,
  output logic [2:0]     m_axi_awprot,
  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [127:0]   m_axi_wdata,
  output logic [15:0]    m_axi_wstrb,
  output logic           m_axi_wlast,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  input  logic [3:0]     m_axi_bid,
  input  logic [1:0]     m_axi_bresp,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,
  output logic [3:0]     m_axi_arid,
  output logic [31:0]    m_axi_araddr,
  output logic [7:0]     m_axi_arlen,
  output logic [2:0]     m_axi_arsize,
  output logic [1:0]     m_axi_arburst,
  output logic           m_axi_arlock,
  output logic [3:0]     m_axi_arcache,
  output logic [2:0]     m_axi_arprot,
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  input  logic [3:0]     m_axi_rid,
  input  logic [127:0]   m_axi_rdata,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready
);

  logic         stop;
  logic         core_rst_seen;
  logic         core_rst_rise;

  logic [3:0]   busy;
  logic [3:0]   discard;
  logic [1:0]   id_gen [4];
  logic         any_discard;

  logic         req_write;
  logic [1:0]   req_id;
  logic [1:0]   req_gen;
  logic         req_free;
  logic         ar_take;
  logic         aw_take;

  logic         ar_valid;
  logic [1:0]   ar_id;
  logic [25:0]  ar_line;
  logic [3:0]   ar_cache;
  logic [2:0]   ar_prot;
  logic         aw_valid;
  logic [1:0]   aw_id;
  logic [25:0]  aw_line;
  logic [3:0]   aw_cache;
  logic [2:0]   aw_prot;

  logic [127:0] burst [4];
  logic [2:0]   burst_count;
  logic         burst_issued;
  logic [1:0]   beat;
  logic         w_valid;
  logic [127:0] w_data;
  logic         w_last;
  logic         w_done;
  logic         load_beat;
  logic         wdata_clk;

  logic         r_ready;
  logic         r_held;
  logic [3:0]   r_id;
  logic [127:0] r_data;
  logic         r_error;
  logic         r_last;
  logic         r_known;
  logic         b_ready;
  logic         b_held;
  logic [3:0]   b_id;
  logic         b_error;
  logic         b_known;

  assign stop = rst || core_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_rst_seen <= 1'b0;
    end else begin
      core_rst_seen <= core_rst;
    end
  end

  assign core_rst_rise = core_rst && !core_rst_seen;

  // request decode
  assign req_write = req_data[37];
  assign req_id = req_data[36:35];
  assign req_gen = req_data[34:33];
  assign any_discard = |(busy & discard);

  // after a core reset nothing new is issued until every discarded
  // transaction has ended, so an old write cannot land over a new one
  assign req_free = req_valid && !stop && !busy[req_id] && !any_discard;
  assign ar_take = req_free && !req_write && !ar_valid;
  assign aw_take = req_free && req_write && !aw_valid && burst_count == 3'd4 && !burst_issued;
  assign req_pop = ar_take || aw_take;

  // read address
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
      ar_id <= '0;
      ar_line <= '0;
      ar_cache <= '0;
      ar_prot <= '0;
    end else if (ar_take) begin
      ar_valid <= 1'b1;
      ar_id <= req_id;
      ar_line <= req_data[25:0];
      ar_cache <= req_data[32:29];
      ar_prot <= req_data[28:26];
    end else if (m_axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  // write address, only once the whole burst is held here
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid <= 1'b0;
      aw_id <= '0;
      aw_line <= '0;
      aw_cache <= '0;
      aw_prot <= '0;
    end else if (aw_take) begin
      aw_valid <= 1'b1;
      aw_id <= req_id;
      aw_line <= req_data[25:0];
      aw_cache <= req_data[32:29];
      aw_prot <= req_data[28:26];
    end else if (m_axi_awready) begin
      aw_valid <= 1'b0;
    end
  end

  // burst buffer
  assign wdat_pop = wdat_valid && !stop && burst_count != 3'd4 && !burst_issued;
  assign w_done = w_valid && m_axi_wready && w_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        burst[i] <= '0;
      end
    end else if (wdat_pop) begin
      burst[burst_count[1:0]] <= wdat_data;
    end
  end

  // a core reset drops a burst whose AW has not gone, while the beats of an
  // issued burst are still sent
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_count <= '0;
      burst_issued <= 1'b0;
    end else if (w_done || (core_rst_rise && !burst_issued)) begin
      burst_count <= '0;
      burst_issued <= 1'b0;
    end else if (aw_take) begin
      burst_issued <= 1'b1;
    end else if (wdat_pop) begin
      burst_count <= burst_count + 1'b1;
    end
  end

  // write data
  assign load_beat = burst_issued && (!w_valid || (m_axi_wready && !w_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_last <= 1'b0;
      beat <= '0;
    end else if (w_done) begin
      w_valid <= 1'b0;
      w_last <= 1'b0;
      beat <= '0;
    end else if (load_beat) begin
      w_valid <= 1'b1;
      w_last <= (beat == 2'd3);
      beat <= beat + 1'b1;
    end
  end

  // the beat register has its own clock gate, so that WREADY from the port
  // drives one gate and not the enables of 128 flops
  rvb_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (load_beat || rst),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (rst) begin
      w_data <= '0;
    end else begin
      w_data <= burst[beat];
    end
  end

  // outstanding IDs
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      discard <= '0;
      for (int i = 0; i < 4; i++) begin
        id_gen[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (req_pop && req_id == 2'(i)) begin
          busy[i] <= 1'b1;
          discard[i] <= 1'b0;
          id_gen[i] <= req_gen;
        end else if ((r_held && r_known && r_last && r_id[1:0] == 2'(i))
                     || (b_held && b_known && b_id[1:0] == 2'(i))) begin
          busy[i] <= 1'b0;
          discard[i] <= 1'b0;
        end else if (core_rst_rise && busy[i]) begin
          discard[i] <= 1'b1;
        end
      end
    end
  end

  // read data: one register stage, ready only while two entries are free
  always_ff @(posedge clk) begin
    if (rst) begin
      r_ready <= 1'b0;
      r_held <= 1'b0;
      r_id <= '0;
      r_data <= '0;
      r_error <= 1'b0;
      r_last <= 1'b0;
    end else begin
      r_ready <= rdat_used <= 3'd1;
      r_held <= m_axi_rvalid && m_axi_rready;
      if (m_axi_rvalid && m_axi_rready) begin
        r_id <= m_axi_rid;
        r_data <= m_axi_rdata;
        r_error <= m_axi_rresp != 2'b00;
        r_last <= m_axi_rlast;
      end
    end
  end

  assign r_known = r_id[3:2] == 2'b00 && busy[r_id[1:0]];
  assign rdat_push = r_held && r_known && !discard[r_id[1:0]];
  assign rdat_data = {r_id[1:0], id_gen[r_id[1:0]], r_error, r_last, r_data};

  // write response
  always_ff @(posedge clk) begin
    if (rst) begin
      b_ready <= 1'b0;
      b_held <= 1'b0;
      b_id <= '0;
      b_error <= 1'b0;
    end else begin
      b_ready <= bresp_used <= 3'd1;
      b_held <= m_axi_bvalid && m_axi_bready;
      if (m_axi_bvalid && m_axi_bready) begin
        b_id <= m_axi_bid;
        b_error <= m_axi_bresp != 2'b00;
      end
    end
  end

  assign b_known = b_id[3:2] == 2'b00 && busy[b_id[1:0]];
  assign bresp_push = b_held && b_known && !discard[b_id[1:0]];
  assign bresp_data = {b_id[1:0], id_gen[b_id[1:0]], b_error};

  // no transfer is offered or accepted from the moment rst asserts
  assign m_axi_arvalid = ar_valid && !rst;
  assign m_axi_arid = {2'b00, ar_id};
  assign m_axi_araddr = {ar_line, 6'b0};
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = ar_cache;
  assign m_axi_arprot = ar_prot;

  assign m_axi_awvalid = aw_valid && !rst;
  assign m_axi_awid = {2'b00, aw_id};
  assign m_axi_awaddr = {aw_line, 6'b0};
  assign m_axi_awlen = 8'd3;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = aw_cache;
  assign m_axi_awprot = aw_prot;

  assign m_axi_wvalid = w_valid && !rst;
  assign m_axi_wdata = w_data;
  assign m_axi_wstrb = 16'hffff;
  assign m_axi_wlast = w_last;

  assign m_axi_rready = r_ready && !rst;
  assign m_axi_bready = b_ready && !rst;

endmodule
