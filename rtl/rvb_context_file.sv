module rvb_context_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [3:0]  write_context,
  input  logic [3:0]  write_field,
  input  logic [23:0] write_data,

  input  logic        frame_start,
  input  logic [4:0]  lfo_index,
  output logic [15:0] lfo_phase,
  output logic [15:0] lfo_rate,
  output logic        lfo_pending,
  input  logic        lfo_write,
  input  logic [15:0] lfo_next,

  output logic [15:0] runnable,
  input  logic [3:0]  row_context,
  input  logic [3:0]  read_field,
  output logic [23:0] read_data,
  output logic [8:0]  start_entry,
  output logic [14:0] start_length,
  output logic [10:0] start_base,
  output logic [2:0]  start_ext_base,
  output logic [15:0] start_phase_0,
  output logic [10:0] start_depth_0,
  output logic [15:0] start_phase_1,
  output logic [10:0] start_depth_1,

  input  logic [3:0]  coef_context,
  input  logic [1:0]  coef_select,
  output logic [23:0] coef
);

  localparam logic [3:0] ENABLE = 4'd0;
  localparam logic [3:0] ENTRY = 4'd1;
  localparam logic [3:0] LENGTH = 4'd2;
  localparam logic [3:0] BASE = 4'd3;
  localparam logic [3:0] EXT_BASE = 4'd4;
  localparam logic [3:0] COEF = 4'd5;
  localparam logic [3:0] LFO = 4'd9;

  logic        enable_of [16];
  logic [8:0]  entry_of [16];
  logic [14:0] length_of [16];
  logic [10:0] base_of [16];
  logic [2:0]  ext_base_of [16];
  logic [23:0] coef_of [64];
  logic [15:0] phase_of [32];
  logic [15:0] next_phase_of [32];
  logic [15:0] rate_of [32];
  logic [10:0] depth_of [32];
  logic        pending_of [32];

  // Every field has its own clock gate, so a register write loads the field straight from the
  // bus without a hold multiplexer.
  for (genvar context_index = 0; context_index < 16; context_index++) begin : g_context
    logic write_here;

    assign write_here = write_valid && write_context == 4'(context_index);

    rvb_seq_field #(.WIDTH (1)) u_enable (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (write_here && write_field == ENABLE),
      .data    (write_data[0]),
      .value   (enable_of[context_index])
    );

    rvb_seq_field #(.WIDTH (9)) u_entry (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (write_here && write_field == ENTRY),
      .data    (write_data[8:0]),
      .value   (entry_of[context_index])
    );

    rvb_seq_field #(.WIDTH (15)) u_length (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (write_here && write_field == LENGTH),
      .data    (write_data[14:0]),
      .value   (length_of[context_index])
    );

    rvb_seq_field #(.WIDTH (11)) u_base (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (write_here && write_field == BASE),
      .data    (write_data[10:0]),
      .value   (base_of[context_index])
    );

    rvb_seq_field #(.WIDTH (3)) u_ext_base (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (write_here && write_field == EXT_BASE),
      .data    (write_data[2:0]),
      .value   (ext_base_of[context_index])
    );

    for (genvar slot = 0; slot < 4; slot++) begin : g_coef
      rvb_seq_field #(.WIDTH (24)) u_coef (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (write_here && write_field == COEF + 4'(slot)),
        .data    (write_data),
        .value   (coef_of[4 * context_index + slot])
      );
    end

    assign runnable[context_index] = enable_of[context_index] && length_of[context_index] != 15'd0;

    for (genvar lfo = 0; lfo < 2; lfo++) begin : g_lfo
      localparam int INDEX = 2 * context_index + lfo;
      localparam logic [3:0] PHASE_FIELD = LFO + 4'(3 * lfo);

      logic        phase_write;
      logic        step;
      logic        state_clk;
      logic [15:0] phase;
      logic [15:0] next_phase;
      logic        pending;

      assign phase_write = write_here && write_field == PHASE_FIELD;
      assign step = lfo_write && lfo_index == 5'(INDEX);

      rvb_seq_field #(.WIDTH (16)) u_rate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (write_here && write_field == PHASE_FIELD + 4'd1),
        .data    (write_data[15:0]),
        .value   (rate_of[INDEX])
      );

      rvb_seq_field #(.WIDTH (11)) u_depth (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (write_here && write_field == PHASE_FIELD + 4'd2),
        .data    (write_data[10:0]),
        .value   (depth_of[INDEX])
      );

      rvb_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || phase_write || step || frame_start && pending),
        .test_enable (scan_en),
        .gclk        (state_clk)
      );

      // A phase write waits in next_phase for the frame boundary, where it takes the place of
      // the advance that the serial unit leaves there. The copy is made at the end of frame
      // cycle 0, and the row multiplexer shows the waiting phase during that cycle.
      always_ff @(posedge state_clk) begin
        if (rst) begin
          phase <= '0;
          next_phase <= '0;
          pending <= 1'b0;
        end else begin
          if (frame_start && pending) begin
            phase <= next_phase;
          end
          if (phase_write) begin
            next_phase <= write_data[15:0];
            pending <= 1'b1;
          end else if (step) begin
            next_phase <= lfo_next;
            pending <= 1'b1;
          end else if (frame_start) begin
            pending <= 1'b0;
          end
        end
      end

      assign phase_of[INDEX] = phase;
      assign next_phase_of[INDEX] = next_phase;
      assign pending_of[INDEX] = pending;
    end
  end

  // One row multiplexer serves the context start and register reads, which the register block
  // moves out of the start cycle.
  assign start_entry = entry_of[row_context];
  assign start_length = length_of[row_context];
  assign start_base = base_of[row_context];
  assign start_ext_base = ext_base_of[row_context];
  assign start_phase_0 = frame_start && pending_of[{row_context, 1'b0}] ? next_phase_of[{row_context, 1'b0}]
                                                                         : phase_of[{row_context, 1'b0}];
  assign start_depth_0 = depth_of[{row_context, 1'b0}];
  assign start_phase_1 = frame_start && pending_of[{row_context, 1'b1}] ? next_phase_of[{row_context, 1'b1}]
                                                                         : phase_of[{row_context, 1'b1}];
  assign start_depth_1 = depth_of[{row_context, 1'b1}];

  always_comb begin
    case (read_field)
      4'd0: read_data = {23'd0, enable_of[row_context]};
      4'd1: read_data = {15'd0, start_entry};
      4'd2: read_data = {9'd0, start_length};
      4'd3: read_data = {13'd0, start_base};
      4'd4: read_data = {21'd0, start_ext_base};
      4'd5: read_data = coef_of[{row_context, 2'd0}];
      4'd6: read_data = coef_of[{row_context, 2'd1}];
      4'd7: read_data = coef_of[{row_context, 2'd2}];
      4'd8: read_data = coef_of[{row_context, 2'd3}];
      4'd9: read_data = {8'd0, start_phase_0};
      4'd10: read_data = {8'd0, rate_of[{row_context, 1'b0}]};
      4'd11: read_data = {13'd0, start_depth_0};
      4'd12: read_data = {8'd0, start_phase_1};
      4'd13: read_data = {8'd0, rate_of[{row_context, 1'b1}]};
      4'd14: read_data = {13'd0, start_depth_1};
      default: read_data = '0;
    endcase
  end

  // D0 coefficient port
  assign coef = coef_of[{coef_context, coef_select}];

  // serial LFO port
  assign lfo_phase = phase_of[lfo_index];
  assign lfo_rate = rate_of[lfo_index];
  assign lfo_pending = pending_of[lfo_index];

endmodule
