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

  logic [10:0] f1_base;
  logic [2:0]  f1_stream;
  logic [14:0] f1_wave_0;
  logic [10:0] f1_depth_0;
  logic [14:0] f1_wave_1;
  logic [10:0] f1_depth_1;
  logic [20:0] low_0;
  logic [19:0] high_0;
  logic [20:0] low_1;
  logic [19:0] high_1;

  logic [10:0] d0_base;
  logic [2:0]  d0_stream;
  logic [20:0] d0_low_0;
  logic [19:0] d0_high_0;
  logic [20:0] d0_low_1;
  logic [19:0] d0_high_1;
  logic [20:0] lfo_low;
  logic [19:0] lfo_high;
  logic [25:0] lfo_product;
  logic [10:0] index_step;
  logic [10:0] tap_part;
  logic [10:0] node_part;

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
  logic [10:0] a0_base;
  logic [10:0] a0_tap_part;
  logic [10:0] a0_lfo_integer;
  logic [10:0] a0_node_part;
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

  // run values sampled at the first slot of a context
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_base <= '0;
      f1_stream <= '0;
      f1_wave_0 <= '0;
      f1_depth_0 <= '0;
      f1_wave_1 <= '0;
      f1_depth_1 <= '0;
    end else if (start) begin
      f1_base <= pointer + start_base;
      f1_stream <= start_ext_base;
      f1_wave_0 <= start_phase_0[15] ? ~start_phase_0[14:0] : start_phase_0[14:0];
      f1_depth_0 <= start_depth_0;
      f1_wave_1 <= start_phase_1[15] ? ~start_phase_1[14:0] : start_phase_1[14:0];
      f1_depth_1 <= start_depth_1;
    end
  end

  // The LFO product t * depth is formed in two halves of the depth in F1 and summed in D0, to
  // keep each stage within the period. The offset is twice the product.
  assign low_0 = {6'd0, f1_wave_0} * {15'd0, f1_depth_0[5:0]};
  assign high_0 = {5'd0, f1_wave_0} * {15'd0, f1_depth_0[10:6]};
  assign low_1 = {6'd0, f1_wave_1} * {15'd0, f1_depth_1[5:0]};
  assign high_1 = {5'd0, f1_wave_1} * {15'd0, f1_depth_1[10:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      d0_base <= '0;
      d0_stream <= '0;
      d0_low_0 <= '0;
      d0_high_0 <= '0;
      d0_low_1 <= '0;
      d0_high_1 <= '0;
    end else begin
      d0_base <= f1_base;
      d0_stream <= f1_stream;
      d0_low_0 <= low_0;
      d0_high_0 <= high_0;
      d0_low_1 <= low_1;
      d0_high_1 <= high_1;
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
      2'd1: begin
        lfo_low = d0_low_0;
        lfo_high = d0_high_0;
      end
      2'd2: begin
        lfo_low = d0_low_1;
        lfo_high = d0_high_1;
      end
      default: begin
        lfo_low = '0;
        lfo_high = '0;
      end
    endcase
  end

  assign lfo_product = {5'd0, lfo_low} + {lfo_high, 6'd0};
  assign index_step = {3'd0, d0_index} * {7'd0, d0_stride};
  assign tap_part = d0_fields[13:3] + index_step;
  assign node_part = d0_fields[27:17] + index_step;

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
      a0_base <= '0;
      a0_tap_part <= '0;
      a0_lfo_integer <= '0;
      a0_node_part <= '0;
      a0_fraction <= '0;
    end else begin
      a0_valid <= d0_valid;
      if (d0_valid) begin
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
        a0_base <= d0_base;
        a0_tap_part <= tap_part;
        a0_lfo_integer <= lfo_product[25:15];
        a0_node_part <= node_part;
        a0_fraction <= lfo_product[14:0];
      end
    end
  end

  // the offset is twice the product, so the fraction is even
  assign slot_frac = {fraction, 1'b0};

  // A0 address add, the second slot of a pair follows the previous slot's tap
  assign tap_address = a0_interp ? slot_tap_addr + 11'd1 : a0_base + a0_tap_part + a0_lfo_integer;
  assign node_address = a0_base + a0_node_part;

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
