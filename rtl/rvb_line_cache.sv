module rvb_line_cache #(
  parameter int LANES = 4
) (
  input  logic                 clk_core,
  input  logic                 rst_core,
  input  logic                 clk_axi,
  input  logic                 rst_axi,
  input  logic                 core_rst_axi,
  input  logic                 axi_rst_core,
  input  logic                 scan_en,
  input  logic [14:0]          frame_cycle,
  input  logic                 frame_start,

  input  logic [LANES-1:0]     ext_rd_valid,
  input  logic [3*LANES-1:0]   ext_rd_stream,
  input  logic [LANES-1:0]     ext_rd_older,
  output logic [32*LANES-1:0]  ext_rd_data,
  output logic [LANES-1:0]     ext_rd_miss,
  input  logic [LANES-1:0]     ext_wr_valid,
  input  logic [3*LANES-1:0]   ext_wr_stream,
  input  logic [32*LANES-1:0]  ext_wr_data,

  input  logic                 bus_valid,
  input  logic                 bus_we,
  input  logic [8:0]           bus_addr,
  input  logic [31:0]          bus_wdata,
  output logic [31:0]          bus_rdata,

  output logic [3:0]           m_axi_awid,
  output logic [31:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic                 m_axi_awlock,
  output logic [3:0]           m_axi_awcache,
  output logic [2:0]           m_axi_awprot,
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [127:0]         m_axi_wdata,
  output logic [15:0]          m_axi_wstrb,
  output logic                 m_axi_wlast,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  input  logic [3:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  output logic [3:0]           m_axi_arid,
  output logic [31:0]          m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  output logic                 m_axi_arlock,
  output logic [3:0]           m_axi_arcache,
  output logic [2:0]           m_axi_arprot,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  input  logic [3:0]           m_axi_rid,
  input  logic [127:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready
);

  localparam int STREAMS = 8 * LANES;
  localparam int SW = $clog2(STREAMS);
  localparam int HOLD = 8;

  // stream table wiring
  logic                 reg_write;
  logic [SW-1:0]        reg_stream;
  logic [2:0]           reg_field;
  logic [31:0]          reg_wdata;
  logic [31:0]          table_rdata;
  logic [3*LANES-1:0]   tap_stream;
  logic [LANES-1:0]     tap_enable;
  logic [18*LANES-1:0]  tap_delay;
  logic [2*LANES-1:0]   tap_rbank;
  logic [5*LANES-1:0]   tap_rring;
  logic [20*LANES-1:0]  tap_start;
  logic [LANES-1:0]     tap_full;
  logic [4*LANES-1:0]   tap_status;
  logic [2*LANES-1:0]   tap_tag;
  logic [STREAMS-1:0]   stream_enable;
  logic [SW-1:0]        look_stream;
  logic                 look_enable;
  logic [25:0]          look_base;
  logic [11:0]          look_length;
  logic [17:0]          look_delay;
  logic [1:0]           look_gen;
  logic [19:0]          look_start;
  logic                 look_full;
  logic [3:0]           look_status;
  logic [1:0]           look_tag;
  logic [7:0]           look_mask;
  logic [13:0]          look_block;
  logic                 look_half;
  logic [1:0]           look_rbank;
  logic [4:0]           look_rring;
  logic [1:0]           look_wbank;
  logic [4:0]           look_wring;
  logic [SW-1:0]        check_stream;
  logic                 check_event;
  logic [STREAMS-1:0]   changed;
  logic                 sweep_valid;
  logic [SW-1:0]        sweep_stream;
  logic                 sweep_full;
  logic                 sweep_restart;
  logic [1:0]           sweep_clear;
  logic                 sweep_block_write;
  logic [13:0]          sweep_block;
  logic                 sweep_half;
  logic [1:0]           sweep_retarget;
  logic [1:0]           sweep_new_tag;
  logic                 sweep_issue;
  logic                 sweep_issue_half;
  logic                 sweep_issue_ready;
  logic                 end_valid;
  logic [SW-1:0]        end_stream;
  logic                 end_half;
  logic                 end_ready;
  logic                 end_tag;
  logic [1:0]           end_gen;
  logic                 end_error;
  logic                 set_valid;
  logic [SW-1:0]        set_stream;
  logic [2:0]           set_word;
  logic                 set_overrun;
  logic                 lost_valid;
  logic [SW-1:0]        lost_stream;
  logic                 lost_write;
  logic                 lost_half;

  // gather and crossbar wiring
  logic [19:0]          frame_node;
  logic [19:0]          frame_tap;
  logic [LANES-1:0]     done_valid;
  logic [3*LANES-1:0]   done_stream;
  logic [3*LANES-1:0]   done_word;
  logic [128*LANES-1:0] done_data;
  logic [LANES-1:0]     done_accept;
  logic [2*LANES-1:0]   done_wbank;
  logic [5*LANES-1:0]   done_wring;
  logic [3*LANES-1:0]   node_stream;
  logic [2*LANES-1:0]   node_wbank;
  logic [5*LANES-1:0]   node_wring;
  logic [LANES-1:0]     drop_valid;
  logic [3*LANES-1:0]   drop_stream;
  logic [LANES-1:0]     underrun_valid;
  logic [3*LANES-1:0]   underrun_stream;
  logic [3:0]           engine_owns;
  logic                 engine_valid;
  logic [1:0]           engine_bank;
  logic                 engine_write;
  logic [7:0]           engine_address;
  logic [127:0]         engine_wdata;
  logic [127:0]         engine_rdata;
  logic [3:0]           bank_enable;
  logic [3:0]           bank_write;
  logic [31:0]          bank_address;
  logic [511:0]         bank_wdata;
  logic [511:0]         bank_rdata;

  // FIFO wiring
  logic                 req_push;
  logic [37:0]          req_wdata;
  logic                 req_full;
  logic [2:0]           req_used;
  logic                 req_core_zero;
  logic                 req_axi_valid;
  logic [37:0]          req_rdata;
  logic                 req_pop;
  logic                 req_axi_zero;
  logic                 wdat_push;
  logic [127:0]         wdat_wdata;
  logic [2:0]           wdat_used;
  logic                 wdat_core_zero;
  logic                 wdat_axi_valid;
  logic [127:0]         wdat_rdata;
  logic                 wdat_pop;
  logic                 wdat_axi_zero;
  logic                 rdat_push;
  logic [133:0]         rdat_wdata;
  logic [2:0]           rdat_used;
  logic                 rdat_axi_zero;
  logic                 rdat_core_valid;
  logic [133:0]         rdat_rdata;
  logic                 rdat_pop;
  logic                 rdat_core_zero;
  logic                 bresp_push;
  logic [4:0]           bresp_wdata;
  logic [2:0]           bresp_used;
  logic                 bresp_axi_zero;
  logic                 bresp_core_valid;
  logic [4:0]           bresp_rdata;
  logic                 bresp_pop;
  logic                 bresp_core_zero;

  // engine events and settings
  logic                 event_lost_read;
  logic                 event_lost_write;
  logic                 event_error;
  logic                 event_restart;
  logic [2:0]           in_flight;
  logic [3:0]           axi_cache;
  logic [2:0]           axi_prot;

  // a side stops while its own or the far reset is asserted. the far reset
  // clears the side's pointers at once, its own reset only after the far side
  // has stopped with its pointers at zero, and the hold count keeps a late
  // copy of an earlier acknowledge from being used
  logic       core_stop;
  logic       axi_stop;
  logic [3:0] core_hold;
  logic [3:0] axi_hold;
  logic       core_ack;
  logic       axi_ack;
  logic       core_ack_axi;
  logic       axi_ack_core;
  logic       core_clear;
  logic       axi_clear;

  assign core_stop = rst_core || axi_rst_core;
  assign axi_stop = rst_axi || core_rst_axi;

  always_ff @(posedge clk_core) begin
    if (!rst_core) begin
      core_hold <= '0;
    end else if (core_hold != 4'(HOLD)) begin
      core_hold <= core_hold + 4'd1;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi) begin
      axi_hold <= '0;
    end else if (axi_hold != 4'(HOLD)) begin
      axi_hold <= axi_hold + 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core && core_hold == '0) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_stop && req_core_zero && wdat_core_zero && rdat_core_zero && bresp_core_zero;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst_axi && axi_hold == '0) begin
      axi_ack <= 1'b0;
    end else begin
      axi_ack <= axi_stop && req_axi_zero && wdat_axi_zero && rdat_axi_zero && bresp_axi_zero;
    end
  end

  // the acknowledge synchronizers have no reset, because they must carry the
  // far side's acknowledge while their own side is in reset, and the hold
  // count covers their settling after power-up
  rvb_sync u_core_ack_sync (
    .clk (clk_axi),
    .rst (1'b0),
    .d   (core_ack),
    .q   (core_ack_axi)
  );

  rvb_sync u_axi_ack_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (axi_ack),
    .q   (axi_ack_core)
  );

  assign core_clear = axi_rst_core || (rst_core && core_hold == 4'(HOLD) && axi_ack_core);
  assign axi_clear = core_rst_axi || (rst_axi && axi_hold == 4'(HOLD) && core_ack_axi);

  // asynchronous FIFOs
  rvb_async_fifo #(.WIDTH(38), .ADDR(2)) u_req_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_stop  (core_stop),
    .wr_clear (core_clear),
    .wr_push  (req_push),
    .wr_data  (req_wdata),
    .wr_used  (req_used),
    .wr_zero  (req_core_zero),
    .rd_clk   (clk_axi),
    .rd_stop  (axi_stop),
    .rd_clear (axi_clear),
    .rd_pop   (req_pop),
    .rd_valid (req_axi_valid),
    .rd_data  (req_rdata),
    .rd_zero  (req_axi_zero)
  );

  rvb_async_fifo #(.WIDTH(128), .ADDR(2)) u_wdat_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_stop  (core_stop),
    .wr_clear (core_clear),
    .wr_push  (wdat_push),
    .wr_data  (wdat_wdata),
    .wr_used  (wdat_used),
    .wr_zero  (wdat_core_zero),
    .rd_clk   (clk_axi),
    .rd_stop  (axi_stop),
    .rd_clear (axi_clear),
    .rd_pop   (wdat_pop),
    .rd_valid (wdat_axi_valid),
    .rd_data  (wdat_rdata),
    .rd_zero  (wdat_axi_zero)
  );

  rvb_async_fifo #(.WIDTH(134), .ADDR(2)) u_rdat_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_axi),
    .wr_rst   (rst_axi),
    .wr_stop  (axi_stop),
    .wr_clear (axi_clear),
    .wr_push  (rdat_push),
    .wr_data  (rdat_wdata),
    .wr_used  (rdat_used),
    .wr_zero  (rdat_axi_zero),
    .rd_clk   (clk_core),
    .rd_stop  (core_stop),
    .rd_clear (core_clear),
    .rd_pop   (rdat_pop),
    .rd_valid (rdat_core_valid),
    .rd_data  (rdat_rdata),
    .rd_zero  (rdat_core_zero)
  );

  rvb_async_fifo #(.WIDTH(5), .ADDR(2)) u_bresp_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_axi),
    .wr_rst   (rst_axi),
    .wr_stop  (axi_stop),
    .wr_clear (axi_clear),
    .wr_push  (bresp_push),
    .wr_data  (bresp_wdata),
    .wr_used  (bresp_used),
    .wr_zero  (bresp_axi_zero),
    .rd_clk   (clk_core),
    .rd_stop  (core_stop),
    .rd_clear (core_clear),
    .rd_pop   (bresp_pop),
    .rd_valid (bresp_core_valid),
    .rd_data  (bresp_rdata),
    .rd_zero  (bresp_core_zero)
  );

  assign req_full = req_used == 3'd4;

  // AXI4 master
  rvb_axi_master u_axi_master (
    .clk           (clk_axi),
    .rst           (rst_axi),
    .core_rst      (core_rst_axi),
    .scan_en       (scan_en),
    .req_valid     (req_axi_valid),
    .req_data      (req_rdata),
    .req_pop       (req_pop),
    .wdat_valid    (wdat_axi_valid),
    .wdat_data     (wdat_rdata),
    .wdat_pop      (wdat_pop),
    .rdat_push     (rdat_push),
    .rdat_data     (rdat_wdata),
    .rdat_used     (rdat_used),
    .bresp_push    (bresp_push),
    .bresp_data    (bresp_wdata),
    .bresp_used    (bresp_used),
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

  // cache banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rvb_sram_256x128 u_sram (
      .clk        (clk_core),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[8*b +: 8]),
      .write_data (bank_wdata[128*b +: 128]),
      .read_data  (bank_rdata[128*b +: 128])
    );
  end

  rvb_crossbar #(.LANES(LANES)) u_crossbar (
    .clk             (clk_core),
    .rst             (rst_core),
    .frame_cycle     (frame_cycle),
    .frame_tap       (frame_tap),
    .ext_rd_valid    (ext_rd_valid),
    .ext_rd_stream   (ext_rd_stream),
    .ext_rd_older    (ext_rd_older),
    .ext_rd_data     (ext_rd_data),
    .ext_rd_miss     (ext_rd_miss),
    .tap_stream      (tap_stream),
    .tap_enable      (tap_enable),
    .tap_delay       (tap_delay),
    .tap_rbank       (tap_rbank),
    .tap_rring       (tap_rring),
    .tap_start       (tap_start),
    .tap_full        (tap_full),
    .tap_status      (tap_status),
    .tap_tag         (tap_tag),
    .underrun_valid  (underrun_valid),
    .underrun_stream (underrun_stream),
    .engine_owns     (engine_owns),
    .engine_valid    (engine_valid),
    .engine_bank     (engine_bank),
    .engine_write    (engine_write),
    .engine_address  (engine_address),
    .engine_wdata    (engine_wdata),
    .engine_rdata    (engine_rdata),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata)
  );

  rvb_gather #(.LANES(LANES)) u_gather (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .frame_node    (frame_node[4:0]),
    .enable        (stream_enable),
    .ext_wr_valid  (ext_wr_valid),
    .ext_wr_stream (ext_wr_stream),
    .ext_wr_data   (ext_wr_data),
    .node_stream   (node_stream),
    .node_wbank    (node_wbank),
    .node_wring    (node_wring),
    .done_valid    (done_valid),
    .done_stream   (done_stream),
    .done_word     (done_word),
    .done_data     (done_data),
    .done_wbank    (done_wbank),
    .done_wring    (done_wring),
    .done_accept   (done_accept),
    .drop_valid    (drop_valid),
    .drop_stream   (drop_stream)
  );

  rvb_stream_table #(.LANES(LANES)) u_stream_table (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .frame_node        (frame_node),
    .reg_write         (reg_write),
    .reg_stream        (reg_stream),
    .reg_field         (reg_field),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (table_rdata),
    .tap_stream        (tap_stream),
    .tap_enable        (tap_enable),
    .tap_delay         (tap_delay),
    .tap_rbank         (tap_rbank),
    .tap_rring         (tap_rring),
    .tap_start         (tap_start),
    .tap_full          (tap_full),
    .tap_status        (tap_status),
    .tap_tag           (tap_tag),
    .enable            (stream_enable),
    .node_stream       (node_stream),
    .node_wbank        (node_wbank),
    .node_wring        (node_wring),
    .look_stream       (look_stream),
    .look_enable       (look_enable),
    .look_base         (look_base),
    .look_length       (look_length),
    .look_delay        (look_delay),
    .look_gen          (look_gen),
    .look_start        (look_start),
    .look_full         (look_full),
    .look_status       (look_status),
    .look_tag          (look_tag),
    .look_mask         (look_mask),
    .look_block        (look_block),
    .look_half         (look_half),
    .look_rbank        (look_rbank),
    .look_rring        (look_rring),
    .changed           (changed),
    .look_wbank        (look_wbank),
    .look_wring        (look_wring),
    .check_stream      (check_stream),
    .check_event       (check_event),
    .sweep_valid       (sweep_valid),
    .sweep_stream      (sweep_stream),
    .sweep_full        (sweep_full),
    .sweep_restart     (sweep_restart),
    .sweep_clear       (sweep_clear),
    .sweep_block_write (sweep_block_write),
    .sweep_block       (sweep_block),
    .sweep_half        (sweep_half),
    .sweep_retarget    (sweep_retarget),
    .sweep_new_tag     (sweep_new_tag),
    .sweep_issue       (sweep_issue),
    .sweep_issue_half  (sweep_issue_half),
    .sweep_issue_ready (sweep_issue_ready),
    .end_valid         (end_valid),
    .end_stream        (end_stream),
    .end_half          (end_half),
    .end_ready         (end_ready),
    .end_tag           (end_tag),
    .end_gen           (end_gen),
    .end_error         (end_error),
    .set_valid         (set_valid),
    .set_stream        (set_stream),
    .set_word          (set_word),
    .set_overrun       (set_overrun),
    .drop_valid        (drop_valid),
    .drop_stream       (drop_stream),
    .underrun_valid    (underrun_valid),
    .underrun_stream   (underrun_stream),
    .lost_valid        (lost_valid),
    .lost_stream       (lost_stream),
    .lost_write        (lost_write),
    .lost_half         (lost_half)
  );

  rvb_line_engine #(.LANES(LANES)) u_line_engine (
    .clk               (clk_core),
    .rst               (rst_core),
    .axi_rst           (axi_rst_core),
    .stop              (core_stop),
    .frame_cycle       (frame_cycle),
    .frame_node        (frame_node),
    .frame_tap         (frame_tap),
    .axi_cache         (axi_cache),
    .axi_prot          (axi_prot),
    .look_stream       (look_stream),
    .look_enable       (look_enable),
    .look_base         (look_base),
    .look_length       (look_length),
    .look_delay        (look_delay),
    .look_gen          (look_gen),
    .look_start        (look_start),
    .look_full         (look_full),
    .look_status       (look_status),
    .look_tag          (look_tag),
    .look_mask         (look_mask),
    .look_block        (look_block),
    .look_half         (look_half),
    .look_rbank        (look_rbank),
    .look_rring        (look_rring),
    .changed           (changed),
    .look_wbank        (look_wbank),
    .look_wring        (look_wring),
    .check_stream      (check_stream),
    .check_event       (check_event),
    .sweep_valid       (sweep_valid),
    .sweep_stream      (sweep_stream),
    .sweep_full        (sweep_full),
    .sweep_restart     (sweep_restart),
    .sweep_clear       (sweep_clear),
    .sweep_block_write (sweep_block_write),
    .sweep_block       (sweep_block),
    .sweep_half        (sweep_half),
    .sweep_retarget    (sweep_retarget),
    .sweep_new_tag     (sweep_new_tag),
    .sweep_issue       (sweep_issue),
    .sweep_issue_half  (sweep_issue_half),
    .sweep_issue_ready (sweep_issue_ready),
    .end_valid         (end_valid),
    .end_stream        (end_stream),
    .end_half          (end_half),
    .end_ready         (end_ready),
    .end_tag           (end_tag),
    .end_gen           (end_gen),
    .end_error         (end_error),
    .set_valid         (set_valid),
    .set_stream        (set_stream),
    .set_word          (set_word),
    .set_overrun       (set_overrun),
    .lost_valid        (lost_valid),
    .lost_stream       (lost_stream),
    .lost_write        (lost_write),
    .lost_half         (lost_half),
    .done_valid        (done_valid),
    .done_stream       (done_stream),
    .done_word         (done_word),
    .done_data         (done_data),
    .done_wbank        (done_wbank),
    .done_wring        (done_wring),
    .done_accept       (done_accept),
    .engine_owns       (engine_owns),
    .engine_valid      (engine_valid),
    .engine_bank       (engine_bank),
    .engine_write      (engine_write),
    .engine_address    (engine_address),
    .engine_wdata      (engine_wdata),
    .engine_rdata      (engine_rdata),
    .req_push          (req_push),
    .req_data          (req_wdata),
    .req_full          (req_full),
    .wdat_push         (wdat_push),
    .wdat_data         (wdat_wdata),
    .wdat_used         (wdat_used),
    .rdat_valid        (rdat_core_valid),
    .rdat_data         (rdat_rdata),
    .rdat_pop          (rdat_pop),
    .bresp_valid       (bresp_core_valid),
    .bresp_data        (bresp_rdata),
    .bresp_pop         (bresp_pop),
    .event_lost_read   (event_lost_read),
    .event_lost_write  (event_lost_write),
    .event_error       (event_error),
    .event_restart     (event_restart),
    .in_flight         (in_flight)
  );

  // register bus: accesses take effect one cycle after the request and read
  // data is registered in the cycle after that
  logic        access_valid;
  logic        access_we;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_stream;
  logic        access_global;
  logic [2:0]  access_index;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      access_valid <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= bus_valid;
      access_we <= bus_we;
      access_addr <= bus_addr;
      access_wdata <= bus_wdata;
    end
  end

  assign access_stream = access_addr < 9'(8 * STREAMS);
  assign access_global = access_addr[8:3] == 6'h38;
  assign access_index = access_addr[2:0];

  assign reg_write = access_valid && access_we && access_stream;
  assign reg_stream = access_stream ? access_addr[SW+2:3] : '0;
  assign reg_field = access_addr[2:0];
  assign reg_wdata = access_wdata;

  // counters, which saturate and restart on any write with the events of
  // that cycle. the events are registered first, so the counts trail them by
  // one cycle
  logic [15:0] count_underrun;
  logic [15:0] count_lost_read;
  logic [15:0] count_lost_write;
  logic [15:0] count_dropped;
  logic [15:0] count_error;
  logic [2:0]  underrun_events;
  logic [2:0]  dropped_events;
  logic [2:0]  underrun_seen;
  logic [2:0]  dropped_seen;
  logic        lost_read_seen;
  logic        lost_write_seen;
  logic        error_seen;
  logic        global_write;

  assign global_write = access_valid && access_we && access_global;

  always_comb begin
    underrun_events = '0;
    dropped_events = 3'(event_restart);
    for (int l = 0; l < LANES; l++) begin
      underrun_events = underrun_events + 3'(underrun_valid[l]);
      dropped_events = dropped_events + 3'(drop_valid[l]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      underrun_seen <= '0;
      dropped_seen <= '0;
      lost_read_seen <= 1'b0;
      lost_write_seen <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      underrun_seen <= underrun_events;
      dropped_seen <= dropped_events;
      lost_read_seen <= event_lost_read;
      lost_write_seen <= event_lost_write;
      error_seen <= event_error;
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [2:0] add);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(add);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      axi_cache <= 4'b0011;
      axi_prot <= 3'b000;
      count_underrun <= '0;
      count_lost_read <= '0;
      count_lost_write <= '0;
      count_dropped <= '0;
      count_error <= '0;
    end else begin
      if (global_write && access_index == 3'd0) begin
        axi_cache <= access_wdata[3:0];
        axi_prot <= access_wdata[6:4];
      end
      count_underrun <= (global_write && access_index == 3'd1) ? 16'(underrun_seen)
                        : saturate(count_underrun, underrun_seen);
      count_lost_read <= (global_write && access_index == 3'd2) ? 16'(lost_read_seen)
                         : saturate(count_lost_read, 3'(lost_read_seen));
      count_lost_write <= (global_write && access_index == 3'd3) ? 16'(lost_write_seen)
                          : saturate(count_lost_write, 3'(lost_write_seen));
      count_dropped <= (global_write && access_index == 3'd4) ? 16'(dropped_seen)
                       : saturate(count_dropped, dropped_seen);
      count_error <= (global_write && access_index == 3'd5) ? 16'(error_seen)
                     : saturate(count_error, 3'(error_seen));
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bus_rdata <= '0;
    end else if (access_valid && !access_we) begin
      if (access_stream) begin
        bus_rdata <= table_rdata;
      end else if (access_global) begin
        case (access_index)
          3'd0: bus_rdata <= {25'b0, axi_prot, axi_cache};
          3'd1: bus_rdata <= {16'b0, count_underrun};
          3'd2: bus_rdata <= {16'b0, count_lost_read};
          3'd3: bus_rdata <= {16'b0, count_lost_write};
          3'd4: bus_rdata <= {16'b0, count_dropped};
          3'd5: bus_rdata <= {16'b0, count_error};
          3'd6: bus_rdata <= {25'b0, in_flight, 3'b0, axi_rst_core};
          default: bus_rdata <= '0;
        endcase
      end else begin
        bus_rdata <= '0;
      end
    end
  end

endmodule
