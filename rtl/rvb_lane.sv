// The four-lane derivative hardens this module and places it with no parameter override, so
// everything that depends on the lane count comes from BECRUX_RVB_LANES there. LANE is unused.
module rvb_lane #(
`ifdef BECRUX_RVB_LANES
  localparam int LANES = `BECRUX_RVB_LANES,
  localparam int CHAINS = 13,
`else
  parameter int LANES = 2,
`endif
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
`ifdef BECRUX_RVB_LANES
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0] scan_out,
`endif
  input  logic [14:0] frame_cycle,
  input  logic        frame_start,
`ifndef BECRUX_RVB_LANES
  input  logic [23:0] frame_number,
`endif

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,

  input  logic        in_valid,
  input  logic [3:0]  in_context,
  input  logic        in_channel,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic [36:0] out_word,
  input  logic        out_pop,

  output logic        ext_rd_valid,
  output logic [2:0]  ext_rd_stream,
  output logic        ext_rd_older,
  input  logic [31:0] ext_rd_data,
  input  logic        ext_rd_miss,
  output logic        ext_wr_valid,
  output logic [2:0]  ext_wr_stream,
  output logic [31:0] ext_wr_data,

`ifdef BECRUX_RVB_LANES
  output logic        run_ready,
`else
  output logic        running,
`endif
  output logic        clear_busy
);

  logic        frame_last;
  logic        frame_parity;
  logic        run_request;
  logic        overrun;
  logic [14:0] slots_last_frame;

  logic        code_access;
  logic        code_write;
  logic [8:0]  code_address;
  logic [63:0] code_write_data;
  logic [63:0] code_read_data;

  logic        context_write;
  logic [3:0]  context_index;
  logic [3:0]  context_field;
  logic [23:0] context_data;
  logic [3:0]  row_read_context;
  logic [3:0]  row_read_field;
  logic [3:0]  row_context;
  logic [23:0] context_read_data;
  logic [15:0] runnable;
  logic        start;
  logic [3:0]  start_context;
  logic [8:0]  start_entry;
  logic [14:0] start_length;
  logic [10:0] start_base;
  logic [2:0]  start_ext_base;
  logic [15:0] start_phase_0;
  logic [10:0] start_depth_0;
  logic [15:0] start_phase_1;
  logic [10:0] start_depth_1;
  logic [3:0]  coef_context;
  logic [1:0]  coef_select;
  logic [23:0] coef;

  logic [4:0]  lfo_index;
  logic [15:0] lfo_phase;
  logic [15:0] lfo_rate;
  logic        lfo_pending;
  logic        lfo_write;
  logic [15:0] lfo_next;

  logic        pointer_write;
  logic [10:0] pointer_data;
  logic [10:0] pointer;

  logic        d0_valid;
  logic [3:0]  d0_context;
  logic        d0_parity;
  logic [7:0]  d0_index;
  logic [3:0]  d0_stride;
  logic [49:0] d0_fields;

  logic [3:0]  input_context;
  logic        input_channel;
  logic        input_parity;
  logic [31:0] input_sample;
  logic        input_present;
  logic        input_dropped;
  logic        in_underrun;
  logic        out_overflow;

  logic        slot_valid;
  logic [3:0]  slot_context;
  logic [2:0]  slot_tap_bank;
  logic [10:0] slot_tap_addr;
  logic [2:0]  slot_node_bank;
  logic [10:0] slot_node_addr;
  logic        slot_interp;
  logic [15:0] slot_frac;
  logic [1:0]  slot_mul_src;
  logic [1:0]  slot_mul_acc;
  logic [23:0] slot_coef;
  logic [1:0]  slot_acc_dst;
  logic [1:0]  slot_add_src;
  logic        slot_acc_we;
  logic [1:0]  slot_node_acc;
  logic [31:0] slot_in_sample;
  logic        slot_out_en;
  logic        slot_out_chan;
  logic [2:0]  slot_ext_stream;

  logic        back_clk;
  logic [38:0] tap_word;
  logic [31:0] node_value;
  logic        out_push;
  logic [36:0] push_word;
  logic        sec_single;
  logic        sec_double;
  logic        ext_phase;
  logic        inject_armed;
  logic [38:0] inject_mask;
  logic        inject_taken;

`ifdef BECRUX_RVB_LANES
  logic        running;
  logic [14:0] local_frame_cycle;
  logic        local_frame_start;
  logic        local_in_valid;
  logic [3:0]  local_in_context;
  logic        local_in_channel;
  logic [31:0] local_in_sample;
  logic        run_ready_seen;
  logic [36:0] head_word;
  logic        local_bus_valid;
  logic        local_bus_we;
  logic [11:0] local_bus_addr;
  logic [31:0] local_bus_wdata;

  // chains are stitched in the layout
  assign scan_out = '0;

  // The frame counter and the input words are registered at the lane's edge, so the lane runs
  // one cycle behind the counter. The hub's crossbar reload, line engine marks and output tags
  // are moved by the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      local_frame_cycle <= '0;
      local_frame_start <= 1'b0;
      local_in_valid <= 1'b0;
      local_in_context <= '0;
      local_in_channel <= 1'b0;
      local_in_sample <= '0;
    end else begin
      local_frame_cycle <= frame_cycle;
      local_frame_start <= frame_start;
      local_in_valid <= in_valid;
      if (in_valid) begin
        local_in_context <= in_context;
        local_in_channel <= in_channel;
        local_in_sample <= in_sample;
      end
    end
  end

  // The register bus is registered at the lane's edge too, because the microcode macros and the
  // context row multiplexer decode it in the cycle of bus_valid. The hub takes a lane's answer a
  // cycle later than the global unit's.
  always_ff @(posedge clk) begin
    if (rst) begin
      local_bus_valid <= 1'b0;
      local_bus_we <= 1'b0;
      local_bus_addr <= '0;
      local_bus_wdata <= '0;
    end else begin
      local_bus_valid <= bus_valid;
      local_bus_we <= bus_we;
      local_bus_addr <= bus_addr;
      local_bus_wdata <= bus_wdata;
    end
  end

  // The hub tracks the run state from run_ready to align the frame, so the lane decides at its
  // boundary from the value that the hub saw at its own, one cycle earlier.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_ready <= 1'b0;
      run_ready_seen <= 1'b0;
    end else begin
      run_ready <= run_request && !clear_busy;
      run_ready_seen <= run_ready;
    end
  end

  // The FIFO head is registered for the crossing. The hub pops a lane at most every third cycle
  // and not before the second cycle after out_valid rises, so the copy has settled at every pop.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_word <= '0;
    end else begin
      out_word <= head_word;
    end
  end

`endif
  rvb_lane_regs u_regs (
    .clk               (clk),
    .rst               (rst),
`ifdef BECRUX_RVB_LANES
    .bus_valid         (local_bus_valid),
    .bus_we            (local_bus_we),
    .bus_addr          (local_bus_addr),
    .bus_wdata         (local_bus_wdata),
`else
    .bus_valid         (bus_valid),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
`endif
    .bus_rdata         (bus_rdata),
    .running           (running),
    .clear_busy        (clear_busy),
    .run_request       (run_request),
    .code_access       (code_access),
    .code_write        (code_write),
    .code_address      (code_address),
    .code_write_data   (code_write_data),
    .code_read_data    (code_read_data),
    .context_write     (context_write),
    .context_index     (context_index),
    .context_field     (context_field),
    .context_data      (context_data),
    .start             (start),
    .row_read_context  (row_read_context),
    .row_read_field    (row_read_field),
    .context_read_data (context_read_data),
    .pointer_write     (pointer_write),
    .pointer_data      (pointer_data),
    .pointer           (pointer),
    .overrun           (overrun),
    .in_underrun       (in_underrun),
    .out_overflow      (out_overflow),
    .ext_phase         (ext_phase),
    .sec_single        (sec_single),
    .sec_double        (sec_double),
    .input_dropped     (input_dropped),
    .slots_last_frame  (slots_last_frame),
    .inject_armed      (inject_armed),
    .inject_mask       (inject_mask),
    .inject_taken      (inject_taken)
  );

  rvb_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
`ifdef BECRUX_RVB_LANES
    .frame_cycle      (local_frame_cycle),
    .frame_start      (local_frame_start),
    .run_request      (run_ready_seen),
`else
    .frame_cycle      (frame_cycle),
    .frame_start      (frame_start),
    .run_request      (run_request),
`endif
    .clear_busy       (clear_busy),
    .running          (running),
    .frame_last       (frame_last),
    .frame_parity     (frame_parity),
    .runnable         (runnable),
    .start            (start),
    .start_context    (start_context),
    .start_entry      (start_entry),
    .start_length     (start_length),
    .code_access      (code_access),
    .code_write       (code_write),
    .code_address     (code_address),
    .code_write_data  (code_write_data),
    .code_read_data   (code_read_data),
    .d0_valid         (d0_valid),
    .d0_context       (d0_context),
    .d0_parity        (d0_parity),
    .d0_index         (d0_index),
    .d0_stride        (d0_stride),
    .d0_fields        (d0_fields),
    .overrun          (overrun),
    .slots_last_frame (slots_last_frame)
  );

  rvb_context_file u_contexts (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_valid    (context_write),
    .write_context  (context_index),
    .write_field    (context_field),
    .write_data     (context_data),
`ifdef BECRUX_RVB_LANES
    .frame_start    (local_frame_start),
`else
    .frame_start    (frame_start),
`endif
    .lfo_index      (lfo_index),
    .lfo_phase      (lfo_phase),
    .lfo_rate       (lfo_rate),
    .lfo_pending    (lfo_pending),
    .lfo_write      (lfo_write),
    .lfo_next       (lfo_next),
    .runnable       (runnable),
    .row_context    (row_context),
    .read_field     (row_read_field),
    .read_data      (context_read_data),
    .start_entry    (start_entry),
    .start_length   (start_length),
    .start_base     (start_base),
    .start_ext_base (start_ext_base),
    .start_phase_0  (start_phase_0),
    .start_depth_0  (start_depth_0),
    .start_phase_1  (start_phase_1),
    .start_depth_1  (start_depth_1),
    .coef_context   (coef_context),
    .coef_select    (coef_select),
    .coef           (coef)
  );

  assign row_context = start ? start_context : row_read_context;

  rvb_lfo_unit u_lfo (
    .clk         (clk),
    .rst         (rst),
    .running     (running),
`ifdef BECRUX_RVB_LANES
    .frame_cycle (local_frame_cycle),
`else
    .frame_cycle (frame_cycle),
`endif
    .lfo_index   (lfo_index),
    .lfo_phase   (lfo_phase),
    .lfo_rate    (lfo_rate),
    .lfo_pending (lfo_pending),
    .lfo_write   (lfo_write),
    .lfo_next    (lfo_next)
  );

  rvb_address_unit u_address (
    .clk             (clk),
    .rst             (rst),
    .running         (running),
    .frame_last      (frame_last),
    .pointer_write   (pointer_write),
    .pointer_data    (pointer_data),
    .pointer         (pointer),
    .start           (start),
    .start_base      (start_base),
    .start_ext_base  (start_ext_base),
    .start_phase_0   (start_phase_0),
    .start_depth_0   (start_depth_0),
    .start_phase_1   (start_phase_1),
    .start_depth_1   (start_depth_1),
    .d0_valid        (d0_valid),
    .d0_context      (d0_context),
    .d0_parity       (d0_parity),
    .d0_index        (d0_index),
    .d0_stride       (d0_stride),
    .d0_fields       (d0_fields),
    .coef_context    (coef_context),
    .coef_select     (coef_select),
    .coef            (coef),
    .input_context   (input_context),
    .input_channel   (input_channel),
    .input_parity    (input_parity),
    .input_sample    (input_sample),
    .input_present   (input_present),
    .in_underrun     (in_underrun),
    .slot_valid      (slot_valid),
    .slot_context    (slot_context),
    .slot_tap_bank   (slot_tap_bank),
    .slot_tap_addr   (slot_tap_addr),
    .slot_node_bank  (slot_node_bank),
    .slot_node_addr  (slot_node_addr),
    .slot_interp     (slot_interp),
    .slot_frac       (slot_frac),
    .slot_mul_src    (slot_mul_src),
    .slot_mul_acc    (slot_mul_acc),
    .slot_coef       (slot_coef),
    .slot_acc_dst    (slot_acc_dst),
    .slot_add_src    (slot_add_src),
    .slot_acc_we     (slot_acc_we),
    .slot_node_acc   (slot_node_acc),
    .slot_in_sample  (slot_in_sample),
    .slot_out_en     (slot_out_en),
    .slot_out_chan   (slot_out_chan),
    .slot_ext_stream (slot_ext_stream)
  );

  rvb_input_regs u_inputs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .run_request  (run_request),
`ifdef BECRUX_RVB_LANES
    .frame_start  (local_frame_start),
    .frame_parity (frame_parity),
    .in_valid     (local_in_valid),
    .in_context   (local_in_context),
    .in_channel   (local_in_channel),
    .in_sample    (local_in_sample),
`else
    .frame_start  (frame_start),
    .frame_parity (frame_parity),
    .in_valid     (in_valid),
    .in_context   (in_context),
    .in_channel   (in_channel),
    .in_sample    (in_sample),
`endif
    .read_parity  (input_parity),
    .read_context (input_context),
    .read_channel (input_channel),
    .read_sample  (input_sample),
    .read_present (input_present),
    .dropped      (input_dropped)
  );

  rvb_output_fifo u_outputs (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (out_push),
    .push_word  (push_word),
    .pop        (out_pop),
    .head_valid (out_valid),
`ifdef BECRUX_RVB_LANES
    .head_word  (head_word),
`else
    .head_word  (out_word),
`endif
    .overflow   (out_overflow)
  );

  rvb_delay_memory u_delay_memory (.*);

  // the lane port out_word is the FIFO head, so the push word is connected by name
  rvb_datapath u_datapath (
    .out_word (push_word),
    .*
  );

endmodule
