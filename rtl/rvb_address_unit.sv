module rvb_address_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        running,
  input  logic        frame_last,

  input  logic        pointer_write,
  input  logic [10:0] pointer_data,
  output logic [10:0] pointer,

  input  logic        start,
  input  logic [10:0] start_base,
  input  logic [2:0]  start_ext_base,
  input  logic [15:0] start_phase_0,
  input  logic [10:0] start_depth_0,
  input  logic [15:0] start_phase_1,
  input  logic [10:0] start_depth_1,

  input  logic        d0_valid,
  input  logic [3:0]  d0_context,
  input  logic        d0_parity,
  input  logic [7:0]  d0_index,
  input  logic [3:0]  d0_stride,
  input  logic [49:0] d0_fields,

  output logic [3:0]  coef_context,
  output logic [1:0]  coef_select,
  input  logic [23:0] coef,
  output logic [3:0]  input_context,
  output logic        input_channel,
  output logic        input_parity,
  input  logic [31:0] input_sample,
  input  logic        input_present,
  output logic        in_underrun,

  output logic        slot_valid,
  output logic [3:0]  slot_context,
  output logic [2:0]  slot_tap_bank,
  output logic [10:0] slot_tap_addr,
  output logic [2:0]  slot_node_bank,
  output logic [10:0] slot_node_addr,
  output logic        slot_interp,
  output logic [15:0] slot_frac,
  output logic [1:0]  slot_mul_src,
  output logic [1:0]  slot_mul_acc,
  output logic [23:0] slot_coef,
  output logic [1:0]  slot_acc_dst,
  output logic [1:0]  slot_add_src,
  output logic        slot_acc_we,
  output logic [1:0]  slot_node_acc,
  output logic [31:0] slot_in_sample,
  output logic        slot_out_en,
  output logic        slot_out_chan,
  output logic [2:0]  slot_ext_stream
);

  localparam logic [2:0] NO_BANK = 3'd7;
  localparam logic [1:0] INPUT_OPERAND = 2'd2;

  logic [12:0] depth_padded_0;
  logic [12:0] depth_padded_1;
  logic        f1_start;
  logic [10:0] f1_base;
  logic [2:0]  f1_stream;
  logic [14:0] f1_wave_0;
  logic [14:0] f1_wave_1;
  logic [2:0]  depth_triple_0;
  logic [2:0]  depth_triple_1;
  logic [5:0]  plus_one_0;
  logic [5:0]  plus_two_0;
  logic [5:0]  minus_one_0;
  logic [5:0]  minus_two_0;
  logic [5:0]  plus_one_1;
  logic [5:0]  plus_two_1;
  logic [5:0]  minus_one_1;
  logic [5:0]  minus_two_1;
  logic [5:0]  f1_plus_one_0;
  logic [5:0]  f1_plus_two_0;
  logic [5:0]  f1_minus_one_0;
  logic [5:0]  f1_minus_two_0;
  logic [5:0]  f1_plus_one_1;
  logic [5:0]  f1_plus_two_1;
  logic [5:0]  f1_minus_one_1;
  logic [5:0]  f1_minus_two_1;
  logic [5:0][25:0] lfo_rows_0;
  logic [5:0][25:0] lfo_rows_1;
  logic [1:0][25:0] lfo_pair_0;
  logic [1:0][25:0] lfo_pair_1;

  logic [10:0] d0_base;
  logic [2:0]  d0_stream;
  logic [1:0][25:0] d0_lfo_0;
  logic [1:0][25:0] d0_lfo_1;
  logic [1:0][10:0] lfo_high;
  logic [15:0] lfo_low_0;
  logic [15:0] lfo_low_1;
  logic [15:0] lfo_low;
  logic [3:0][10:0] step_rows;
  logic [1:0][10:0] tap_pair;
  logic [1:0][10:0] node_pair;

  logic        a0_valid;
  logic [3:0]  a0_context;
  logic [2:0]  a0_tap_bank;
  logic [2:0]  a0_node_bank;
  logic        a0_interp;
  logic [1:0]  a0_mul_src;
  logic [1:0]  a0_mul_acc;
  logic [23:0] a0_coef;
  logic [1:0]  a0_acc_dst;
  logic [1:0]  a0_add_src;
  logic        a0_acc_we;
  logic [1:0]  a0_node_acc;
  logic [31:0] a0_in_sample;
  logic        a0_in_present;
  logic        a0_out_en;
  logic        a0_out_chan;
  logic [2:0]  a0_ext_stream;
  logic [1:0][10:0] a0_tap;
  logic [1:0][10:0] a0_node;
  logic [14:0] a0_fraction;
  logic [14:0] fraction;
  logic [10:0] tap_address;
  logic [10:0] node_address;

  // delay pointer, written by the register port only while the lane is stopped
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (pointer_write) begin
      pointer <= pointer_data;
    end else if (running && frame_last) begin
      pointer <= pointer - 11'd1;
    end
  end

  // F0, run values sampled at the first slot of a context
  // The depth is zero-extended, so its top Booth digit is never negative.
  assign depth_padded_0 = {1'b0, start_depth_0, 1'b0};
  assign depth_padded_1 = {1'b0, start_depth_1, 1'b0};

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      depth_triple_0 = depth_padded_0[2 * group +: 3];
      depth_triple_1 = depth_padded_1[2 * group +: 3];
      plus_one_0[group] = !depth_triple_0[2] && (depth_triple_0[1] != depth_triple_0[0]);
      plus_two_0[group] = depth_triple_0 == 3'b011;
      minus_one_0[group] = depth_triple_0[2] && (depth_triple_0[1] != depth_triple_0[0]);
      minus_two_0[group] = depth_triple_0 == 3'b100;
      plus_one_1[group] = !depth_triple_1[2] && (depth_triple_1[1] != depth_triple_1[0]);
      plus_two_1[group] = depth_triple_1 == 3'b011;
      minus_one_1[group] = depth_triple_1[2] && (depth_triple_1[1] != depth_triple_1[0]);
      minus_two_1[group] = depth_triple_1 == 3'b100;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_start <= 1'b0;
      f1_base <= '0;
      f1_stream <= '0;
      f1_wave_0 <= '0;
      f1_wave_1 <= '0;
      f1_plus_one_0 <= '0;
      f1_plus_two_0 <= '0;
      f1_minus_one_0 <= '0;
      f1_minus_two_0 <= '0;
      f1_plus_one_1 <= '0;
      f1_plus_two_1 <= '0;
      f1_minus_one_1 <= '0;
      f1_minus_two_1 <= '0;
    end else begin
      f1_start <= start;
      if (start) begin
        f1_base <= start_base;
        f1_stream <= start_ext_base;
        f1_wave_0 <= start_phase_0[15] ? ~start_phase_0[14:0] : start_phase_0[14:0];
        f1_wave_1 <= start_phase_1[15] ? ~start_phase_1[14:0] : start_phase_1[14:0];
        f1_plus_one_0 <= plus_one_0;
        f1_plus_two_0 <= plus_two_0;
        f1_minus_one_0 <= minus_one_0;
        f1_minus_two_0 <= minus_two_0;
        f1_plus_one_1 <= plus_one_1;
        f1_plus_two_1 <= plus_two_1;
        f1_minus_one_1 <= minus_one_1;
        f1_minus_two_1 <= minus_two_1;
      end
    end
  end

  // F1, LFO products t x depth in carry-save form
  rvb_dp_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .GROUPS             (6),
    .PRODUCT_WIDTH      (26)
  ) u_lfo_rows_0 (
    .multiplicand  ({6{1'b0, f1_wave_0}}),
    .plus_one      (f1_plus_one_0),
    .plus_two      (f1_plus_two_0),
    .minus_one     (f1_minus_one_0),
    .minus_two     (f1_minus_two_0),
    .rows          (lfo_rows_0),
    .last_negative ()
  );

  rvb_dp_csa_tree #(
    .ROWS    (6),
    .WIDTH   (26),
    .OUTPUTS (2)
  ) u_lfo_tree_0 (
    .rows    (lfo_rows_0),
    .reduced (lfo_pair_0)
  );

  rvb_dp_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .GROUPS             (6),
    .PRODUCT_WIDTH      (26)
  ) u_lfo_rows_1 (
    .multiplicand  ({6{1'b0, f1_wave_1}}),
    .plus_one      (f1_plus_one_1),
    .plus_two      (f1_plus_two_1),
    .minus_one     (f1_minus_one_1),
    .minus_two     (f1_minus_two_1),
    .rows          (lfo_rows_1),
    .last_negative ()
  );

  rvb_dp_csa_tree #(
    .ROWS    (6),
    .WIDTH   (26),
    .OUTPUTS (2)
  ) u_lfo_tree_1 (
    .rows    (lfo_rows_1),
    .reduced (lfo_pair_1)
  );

  // The pointer is added here, one cycle after the start. It never changes between the two cycles,
  // because no start falls on frame cycle 23,999 and a pointer write is dropped while running.
  always_ff @(posedge clk) begin
    if (rst) begin
      d0_base <= '0;
      d0_stream <= '0;
      d0_lfo_0 <= '0;
      d0_lfo_1 <= '0;
    end else begin
      if (f1_start) begin
        d0_base <= pointer + f1_base;
      end
      d0_stream <= f1_stream;
      d0_lfo_0 <= lfo_pair_0;
      d0_lfo_1 <= lfo_pair_1;
    end
  end

  // D0 context and input reads
  assign coef_context = d0_context;
  assign coef_select = d0_fields[36:35];
  assign input_context = d0_context;
  assign input_channel = d0_fields[44];
  assign input_parity = d0_parity;

  // D0 offsets, L is bits 25:15 of the product
  always_comb begin
    case (d0_fields[29:28])
      2'd1: lfo_high = {d0_lfo_0[1][25:15], d0_lfo_0[0][25:15]};
      2'd2: lfo_high = {d0_lfo_1[1][25:15], d0_lfo_1[0][25:15]};
      default: lfo_high = '0;
    endcase
  end

  // the lower rows are added for both LFOs and selected after, to keep the select out of the add
  assign lfo_low_0 = {1'b0, d0_lfo_0[0][14:0]} + {1'b0, d0_lfo_0[1][14:0]};
  assign lfo_low_1 = {1'b0, d0_lfo_1[0][14:0]} + {1'b0, d0_lfo_1[1][14:0]};

  always_comb begin
    case (d0_fields[29:28])
      2'd1: lfo_low = lfo_low_0;
      2'd2: lfo_low = lfo_low_1;
      default: lfo_low = '0;
    endcase
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step_rows[bit_index] = d0_stride[bit_index] ? 11'({3'd0, d0_index} << bit_index) : '0;
    end
  end

  // Base, offset, loop step and the upper LFO rows are summed in carry-save form. The LFO rows come
  // last, after their select. The carry out of the lower LFO rows takes bit 0 of the carry row,
  // which the tree leaves zero.
  rvb_dp_csa_tree #(
    .ROWS    (8),
    .WIDTH   (11),
    .OUTPUTS (2)
  ) u_tap_tree (
    .rows    ({lfo_high, step_rows, d0_fields[13:3], d0_base}),
    .reduced (tap_pair)
  );

  rvb_dp_csa_tree #(
    .ROWS    (6),
    .WIDTH   (11),
    .OUTPUTS (2)
  ) u_node_tree (
    .rows    ({step_rows, d0_fields[27:17], d0_base}),
    .reduced (node_pair)
  );

  // A0 registers load in every cycle, since the slot bundle holds its fields for idle slots
  always_ff @(posedge clk) begin
    if (rst) begin
      a0_valid <= 1'b0;
      a0_context <= '0;
      a0_tap_bank <= NO_BANK;
      a0_node_bank <= NO_BANK;
      a0_interp <= 1'b0;
      a0_mul_src <= '0;
      a0_mul_acc <= '0;
      a0_coef <= '0;
      a0_acc_dst <= '0;
      a0_add_src <= '0;
      a0_acc_we <= 1'b0;
      a0_node_acc <= '0;
      a0_in_sample <= '0;
      a0_in_present <= 1'b0;
      a0_out_en <= 1'b0;
      a0_out_chan <= 1'b0;
      a0_ext_stream <= '0;
      a0_tap <= '0;
      a0_node <= '0;
      a0_fraction <= '0;
    end else begin
      a0_valid <= d0_valid;
      a0_context <= d0_context;
      a0_tap_bank <= d0_fields[2:0];
      a0_node_bank <= d0_fields[16:14];
      a0_interp <= d0_fields[30];
      a0_mul_src <= d0_fields[32:31];
      a0_mul_acc <= d0_fields[34:33];
      a0_coef <= coef;
      a0_acc_dst <= d0_fields[38:37];
      a0_add_src <= d0_fields[40:39];
      a0_acc_we <= d0_fields[41];
      a0_node_acc <= d0_fields[43:42];
      a0_in_sample <= input_sample;
      a0_in_present <= input_present;
      a0_out_en <= d0_fields[45];
      a0_out_chan <= d0_fields[46];
      a0_ext_stream <= d0_stream + d0_fields[49:47];
      a0_tap <= {tap_pair[1][10:1], lfo_low[15], tap_pair[0]};
      a0_node <= node_pair;
      a0_fraction <= lfo_low[14:0];
    end
  end

  // the offset is twice the product, so the fraction is even
  assign slot_frac = {fraction, 1'b0};

  // A0 address add, the second slot of a pair follows the previous slot's tap
  assign tap_address = a0_interp ? slot_tap_addr + 11'd1 : a0_tap[0] + a0_tap[1];
  assign node_address = a0_node[0] + a0_node[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_underrun <= 1'b0;
    end else begin
      in_underrun <= a0_valid && a0_mul_src == INPUT_OPERAND && !a0_in_present;
    end
  end

  // slot bundle for A1, idle slots leave the address fields as they are
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_context <= '0;
      slot_tap_bank <= NO_BANK;
      slot_tap_addr <= '0;
      slot_node_bank <= NO_BANK;
      slot_node_addr <= '0;
      slot_interp <= 1'b0;
      fraction <= '0;
      slot_mul_src <= '0;
      slot_mul_acc <= '0;
      slot_coef <= '0;
      slot_acc_dst <= '0;
      slot_add_src <= '0;
      slot_acc_we <= 1'b0;
      slot_node_acc <= '0;
      slot_in_sample <= '0;
      slot_out_en <= 1'b0;
      slot_out_chan <= 1'b0;
      slot_ext_stream <= '0;
    end else begin
      slot_valid <= a0_valid;
      if (a0_valid) begin
        slot_context <= a0_context;
        slot_tap_bank <= a0_tap_bank;
        slot_tap_addr <= tap_address;
        slot_node_bank <= a0_node_bank;
        slot_node_addr <= node_address;
        slot_interp <= a0_interp;
        fraction <= a0_interp ? fraction : a0_fraction;
        slot_mul_src <= a0_mul_src;
        slot_mul_acc <= a0_mul_acc;
        slot_coef <= a0_coef;
        slot_acc_dst <= a0_acc_dst;
        slot_add_src <= a0_add_src;
        slot_acc_we <= a0_acc_we;
        slot_node_acc <= a0_node_acc;
        slot_in_sample <= a0_in_sample;
        slot_out_en <= a0_out_en;
        slot_out_chan <= a0_out_chan;
        slot_ext_stream <= a0_ext_stream;
      end else begin
        slot_tap_bank <= NO_BANK;
        slot_node_bank <= NO_BANK;
        slot_interp <= 1'b0;
        slot_acc_we <= 1'b0;
        slot_out_en <= 1'b0;
      end
    end
  end

endmodule
