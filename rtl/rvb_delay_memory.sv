module rvb_delay_memory (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        slot_valid,
  input  logic [2:0]  slot_tap_bank,
  input  logic [10:0] slot_tap_addr,
  input  logic [2:0]  slot_node_bank,
  input  logic [10:0] slot_node_addr,
  input  logic        slot_interp,
  input  logic [2:0]  slot_ext_stream,

  output logic        ext_rd_valid,
  output logic [2:0]  ext_rd_stream,
  output logic        ext_rd_older,
  output logic        ext_wr_valid,
  output logic [2:0]  ext_wr_stream,
  output logic [31:0] ext_wr_data,

  input  logic        inject_armed,
  input  logic [38:0] inject_mask,
  output logic        inject_taken,
  output logic        clear_busy,

  output logic        back_clk,
  output logic [38:0] tap_word,
  input  logic [31:0] node_value
);

  // bank read in M0 to bank write in W1
  localparam int DISTANCE = 10;
  localparam logic [2:0] EXTERNAL = 3'd6;
  localparam logic [2:0] NONE = 3'd7;

  logic              pipe_enable;
  logic [DISTANCE:0] stage_valid;

  logic [2:0]        read_bank;
  logic [5:0]        read_select;
  logic [5:0]        m0_read_select;
  logic [5:0]        r0_read_select;

  logic [2:0]        a1_node_bank;
  logic [10:0]       a1_node_field;
  logic [2:0]        node_bank [DISTANCE];
  logic [10:0]       node_field [DISTANCE];
  logic [2:0]        write_bank;
  logic [10:0]       write_addr;
  logic              write_local;
  logic              inject;
  logic [6:0]        node_check;
  logic [38:0]       node_code;
  logic [38:0]       write_word;
  logic [5:0]        direct_select;

  logic [10:0]       clear_addr;

  logic [5:0]        retire;
  logic [5:0][10:0]  retire_addr;
  logic [5:0][38:0]  retire_word;
  logic              bypass_hit;
  logic [38:0]       bypass_word;
  logic              buffer_occupied;

  logic [5:0]        bank_active;
  logic [38:0]       bank_data [6];
  logic [38:0]       tap_next;

  // back pipeline clock, kept running by waiting writes and pending bank accesses
  assign pipe_enable = rst || clear_busy || slot_valid || (|stage_valid) || buffer_occupied || (|bank_active);

  rvb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (back_clk)
  );

  // slot valid, M0 to W1
  always_ff @(posedge back_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DISTANCE-1:0], slot_valid};
    end
  end

  // external tap request
  assign ext_rd_valid = slot_valid && (slot_tap_bank == EXTERNAL);
  assign ext_rd_stream = slot_ext_stream;
  assign ext_rd_older = slot_interp;

  // tap read, A1
  assign read_bank = slot_valid ? slot_tap_bank : NONE;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      read_select[bank] = (read_bank == 3'(bank));
    end
  end

  // read data select, carried to R0
  always_ff @(posedge back_clk) begin
    if (rst) begin
      m0_read_select <= '0;
      r0_read_select <= '0;
    end else begin
      m0_read_select <= read_select;
      r0_read_select <= m0_read_select;
    end
  end

  // node write, A1 to W0
  // an external node carries its stream number in the address field
  assign a1_node_bank = slot_valid ? slot_node_bank : NONE;
  assign a1_node_field = (slot_node_bank == EXTERNAL) ? {8'd0, slot_ext_stream} : slot_node_addr;

  always_ff @(posedge back_clk) begin
    if (rst) begin
      for (int stage = 0; stage < DISTANCE; stage++) begin
        node_bank[stage] <= NONE;
        node_field[stage] <= '0;
      end
    end else begin
      node_bank[0] <= a1_node_bank;
      node_field[0] <= a1_node_field;
      for (int stage = 1; stage < DISTANCE; stage++) begin
        node_bank[stage] <= node_bank[stage - 1];
        node_field[stage] <= node_field[stage - 1];
      end
    end
  end

  // node write, W0
  assign write_bank = node_bank[DISTANCE - 1];
  assign write_addr = node_field[DISTANCE - 1];
  assign write_local = (write_bank < EXTERNAL);

  rvb_secded_encode u_encode (
    .data  (node_value),
    .check (node_check)
  );

  assign node_code = {node_check, node_value};

  // armed falls only at the end of the inject_taken cycle, so that cycle is skipped
  assign inject = write_local && inject_armed && !inject_taken;
  assign write_word = inject ? node_code ^ inject_mask : node_code;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      direct_select[bank] = (write_bank == 3'(bank)) && (read_bank != 3'(bank));
    end
  end

  always_ff @(posedge back_clk) begin
    if (rst) begin
      ext_wr_valid <= 1'b0;
      ext_wr_stream <= '0;
      ext_wr_data <= '0;
      inject_taken <= 1'b0;
    end else begin
      ext_wr_valid <= (write_bank == EXTERNAL);
      ext_wr_stream <= write_addr[2:0];
      ext_wr_data <= node_value;
      inject_taken <= inject;
    end
  end

  // write buffer
  rvb_write_buffer #(
    .DISTANCE (DISTANCE)
  ) u_write_buffer (
    .clk         (back_clk),
    .rst         (rst),
    .read_bank   (read_bank),
    .read_addr   (slot_tap_addr),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_word  (write_word),
    .retire      (retire),
    .retire_addr (retire_addr),
    .retire_word (retire_word),
    .bypass_hit  (bypass_hit),
    .bypass_word (bypass_word),
    .occupied    (buffer_occupied)
  );

  // clear engine, one address of every bank per cycle after reset
  always_ff @(posedge back_clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_busy <= (clear_addr != 11'h7FF);
      clear_addr <= clear_addr + 11'd1;
    end
  end

  // banks
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    rvb_dm_bank u_bank (
      .clk         (back_clk),
      .rst         (rst),
      .clear       (clear_busy),
      .clear_addr  (clear_addr),
      .read        (read_select[bank]),
      .read_addr   (slot_tap_addr),
      .direct      (direct_select[bank]),
      .direct_addr (write_addr),
      .direct_word (write_word),
      .retire      (retire[bank]),
      .retire_addr (retire_addr[bank]),
      .retire_word (retire_word[bank]),
      .active      (bank_active[bank]),
      .read_data   (bank_data[bank])
    );
  end

  // tap word, R0
  always_comb begin
    tap_next = {39{bypass_hit}} & bypass_word;
    for (int bank = 0; bank < 6; bank++) begin
      tap_next = tap_next | ({39{r0_read_select[bank] && !bypass_hit}} & bank_data[bank]);
    end
  end

  always_ff @(posedge back_clk) begin
    if (rst) begin
      tap_word <= '0;
    end else begin
      tap_word <= tap_next;
    end
  end

  // lane and program rules that the clear and the buffer bound rely on
  no_slot_in_clear : assert property (@(posedge clk) disable iff (rst) clear_busy |-> !slot_valid);
  tap_node_apart   : assert property (@(posedge clk) disable iff (rst) slot_valid && (slot_tap_bank < EXTERNAL) |-> (slot_node_bank != slot_tap_bank));

endmodule
