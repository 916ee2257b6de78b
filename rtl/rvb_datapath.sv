module rvb_datapath (
  input  logic        back_clk,
  input  logic        rst,

  input  logic        slot_valid,
  input  logic [3:0]  slot_context,
  input  logic [2:0]  slot_tap_bank,
  input  logic        slot_interp,
  input  logic [15:0] slot_frac,
  input  logic [1:0]  slot_mul_src,
  input  logic [1:0]  slot_mul_acc,
  input  logic [23:0] slot_coef,
  input  logic [1:0]  slot_acc_dst,
  input  logic [1:0]  slot_add_src,
  input  logic        slot_acc_we,
  input  logic [1:0]  slot_node_acc,
  input  logic [31:0] slot_in_sample,
  input  logic        slot_out_en,
  input  logic        slot_out_chan,

  input  logic [38:0] tap_word,
  input  logic [31:0] ext_rd_data,
  input  logic        ext_rd_miss,
  output logic [31:0] node_value,

  output logic        out_push,
  output logic [36:0] out_word,
  output logic        sec_single,
  output logic        sec_double,
  output logic        ext_phase
);

  // register index of each stage, counted from the first register after A1 (M0 is 0, R0 is 1, C0 is 8)
  localparam int M0 = 0;
  localparam int E0 = 2;
  localparam int I0 = 3;
  localparam int I1 = 4;
  localparam int I2 = 5;
  localparam int X1 = 7;
  localparam int W0 = 9;

  localparam logic [2:0] EXTERNAL = 3'd6;

  // slot control, carried from A1 to the stage that uses it
  logic               external_at [E0 + 1];
  logic               interp_at   [I0 + 1];
  logic [15:0]        frac_at     [I0 + 1];
  logic [1:0]         mul_src_at  [I1 + 1];
  logic [1:0]         mul_acc_at  [I1 + 1];
  logic [23:0]        coef_at     [I2 + 1];
  logic [31:0]        input_at    [I2 + 1];
  logic [1:0]         acc_dst_at  [X1 + 1];
  logic [1:0]         add_src_at  [X1 + 1];
  logic               acc_we_at   [X1 + 1];
  logic [1:0]         node_acc_at [W0 + 1];
  logic               out_en_at   [W0 + 1];
  logic               out_chan_at [W0 + 1];
  logic [3:0]         context_at  [W0 + 1];

  logic [31:0]        corrected_sample;
  logic               single_error;
  logic               double_error;
  logic [31:0]        tap_sample;
  logic [31:0]        previous_sample;

  logic [31:0]        base_next;
  logic [32:0]        step;
  logic [32:0]        difference_next;
  logic [16:0]        frac_padded;
  logic [2:0]         frac_triple;
  logic [7:0]         frac_plus_one_next;
  logic [7:0]         frac_plus_two_next;
  logic [7:0]         frac_minus_one_next;
  logic [7:0]         frac_minus_two_next;
  logic [31:0]        base;
  logic [32:0]        difference;
  logic [7:0]         frac_plus_one;
  logic [7:0]         frac_plus_two;
  logic [7:0]         frac_minus_one;
  logic [7:0]         frac_minus_two;
  logic [7:0][47:0]   interp_rows;
  logic               interp_last_negative;
  logic [47:0]        base_row;
  logic [1:0][47:0]   interp_pair_next;
  logic [1:0][47:0]   interp_pair;
  logic [31:0]        interp_result;
  logic [15:0]        unused_fraction;

  logic               select_tap;
  logic [3:0]         select_acc;
  logic               select_input;
  logic               bypass;
  logic [31:0]        operand_next;
  logic [1:0][31:0]   operand;
  logic [31:0]        tap_x0;
  logic               add_tap;
  logic [24:0]        coef_padded;
  logic [2:0]         coef_triple;
  logic [11:0]        coef_plus_one_next;
  logic [11:0]        coef_plus_two_next;
  logic [11:0]        coef_minus_one_next;
  logic [11:0]        coef_minus_two_next;
  logic [11:0]        coef_plus_one;
  logic [11:0]        coef_plus_two;
  logic [11:0]        coef_minus_one;
  logic [11:0]        coef_minus_two;
  logic [11:0][55:0]  product_rows;
  logic               product_last_negative;
  logic [55:0]        tap_row;
  logic [2:0][55:0]   product_partial_next;
  logic [2:0][55:0]   product_partial;
  logic [1:0][55:0]   product_pair;
  logic [55:0]        product;

  logic [3:0]         addend_select;
  logic [3:0]         accumulate;
  logic [55:0]        accumulator [4];
  logic [31:0]        saturated [4];
  logic [31:0]        clamped_saturated;
  logic [55:0]        addend;
  logic [56:0]        total;
  logic [55:0]        clamped;

  always_ff @(posedge back_clk) begin
    if (rst) begin
      for (int stage = 0; stage <= W0; stage++) begin
        node_acc_at[stage] <= '0;
        out_en_at[stage] <= 1'b0;
        out_chan_at[stage] <= 1'b0;
        context_at[stage] <= '0;
      end
      for (int stage = 0; stage <= X1; stage++) begin
        acc_dst_at[stage] <= '0;
        add_src_at[stage] <= '0;
        acc_we_at[stage] <= 1'b0;
      end
      for (int stage = 0; stage <= I1; stage++) begin
        mul_src_at[stage] <= '0;
        mul_acc_at[stage] <= '0;
      end
      for (int stage = 0; stage <= I2; stage++) begin
        input_at[stage] <= '0;
        coef_at[stage] <= '0;
      end
      for (int stage = 0; stage <= I0; stage++) begin
        frac_at[stage] <= '0;
      end
      for (int stage = 0; stage <= I0; stage++) begin
        interp_at[stage] <= 1'b0;
      end
      for (int stage = 0; stage <= E0; stage++) begin
        external_at[stage] <= 1'b0;
      end
    end else begin
      external_at[M0] <= slot_valid && (slot_tap_bank == EXTERNAL);
      interp_at[M0] <= slot_interp;
      frac_at[M0] <= slot_frac;
      mul_src_at[M0] <= slot_mul_src;
      mul_acc_at[M0] <= slot_mul_acc;
      coef_at[M0] <= slot_coef;
      input_at[M0] <= slot_in_sample;
      acc_dst_at[M0] <= slot_acc_dst;
      add_src_at[M0] <= slot_add_src;
      acc_we_at[M0] <= slot_valid && slot_acc_we;
      node_acc_at[M0] <= slot_node_acc;
      out_en_at[M0] <= slot_valid && slot_out_en;
      out_chan_at[M0] <= slot_out_chan;
      context_at[M0] <= slot_context;
      for (int stage = 1; stage <= W0; stage++) begin
        node_acc_at[stage] <= node_acc_at[stage - 1];
        out_en_at[stage] <= out_en_at[stage - 1];
        out_chan_at[stage] <= out_chan_at[stage - 1];
        context_at[stage] <= context_at[stage - 1];
      end
      for (int stage = 1; stage <= X1; stage++) begin
        acc_dst_at[stage] <= acc_dst_at[stage - 1];
        add_src_at[stage] <= add_src_at[stage - 1];
        acc_we_at[stage] <= acc_we_at[stage - 1];
      end
      for (int stage = 1; stage <= I1; stage++) begin
        mul_src_at[stage] <= mul_src_at[stage - 1];
        mul_acc_at[stage] <= mul_acc_at[stage - 1];
      end
      for (int stage = 1; stage <= I2; stage++) begin
        input_at[stage] <= input_at[stage - 1];
        coef_at[stage] <= coef_at[stage - 1];
      end
      for (int stage = 1; stage <= I0; stage++) begin
        frac_at[stage] <= frac_at[stage - 1];
      end
      for (int stage = 1; stage <= I0; stage++) begin
        interp_at[stage] <= interp_at[stage - 1];
      end
      for (int stage = 1; stage <= E0; stage++) begin
        external_at[stage] <= external_at[stage - 1];
      end
    end
  end

  // E0, correction or external sample
  rvb_secded_decode u_decode (
    .code          (tap_word),
    .data          (corrected_sample),
    .corrected     (single_error),
    .uncorrectable (double_error)
  );

  always_ff @(posedge back_clk) begin
    if (rst) begin
      tap_sample <= '0;
      previous_sample <= '0;
      sec_single <= 1'b0;
      sec_double <= 1'b0;
      ext_phase <= 1'b0;
    end else begin
      tap_sample <= external_at[E0] ? ext_rd_data : corrected_sample;
      previous_sample <= tap_sample;
      sec_single <= single_error;
      sec_double <= double_error;
      ext_phase <= external_at[E0] && ext_rd_miss;
    end
  end

  // I0, base, difference and fraction digits
  // The unsigned fraction's top Booth digit is bit 15 at weight 2^16. Its row is folded into the
  // base, which becomes b instead of a when the bit is set, and the other eight digits read the
  // fraction as signed.
  assign base_next = interp_at[I0] && !frac_at[I0][15] ? previous_sample : tap_sample;
  assign step = {tap_sample[31], tap_sample} - {previous_sample[31], previous_sample};
  assign difference_next = interp_at[I0] ? step : '0;
  assign frac_padded = {frac_at[I0], 1'b0};

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      frac_triple = frac_padded[2 * group +: 3];
      frac_plus_one_next[group] = !frac_triple[2] && (frac_triple[1] != frac_triple[0]);
      frac_plus_two_next[group] = frac_triple == 3'b011;
      frac_minus_one_next[group] = frac_triple[2] && (frac_triple[1] != frac_triple[0]);
      frac_minus_two_next[group] = frac_triple == 3'b100;
    end
  end

  always_ff @(posedge back_clk) begin
    if (rst) begin
      base <= '0;
      difference <= '0;
      frac_plus_one <= '0;
      frac_plus_two <= '0;
      frac_minus_one <= '0;
      frac_minus_two <= '0;
    end else begin
      base <= base_next;
      difference <= difference_next;
      frac_plus_one <= frac_plus_one_next;
      frac_plus_two <= frac_plus_two_next;
      frac_minus_one <= frac_minus_one_next;
      frac_minus_two <= frac_minus_two_next;
    end
  end

  // I1, difference times fraction plus the base at 2^16, in carry-save form
  rvb_dp_booth_rows #(
    .MULTIPLICAND_WIDTH (33),
    .GROUPS             (8),
    .PRODUCT_WIDTH      (48)
  ) u_interp_rows (
    .multiplicand  ({8{difference}}),
    .plus_one      (frac_plus_one),
    .plus_two      (frac_plus_two),
    .minus_one     (frac_minus_one),
    .minus_two     (frac_minus_two),
    .rows          (interp_rows),
    .last_negative (interp_last_negative)
  );

  always_comb begin
    base_row = {base, 16'd0};
    base_row[14] = interp_last_negative;
  end

  rvb_dp_csa_tree #(
    .ROWS    (9),
    .WIDTH   (48),
    .OUTPUTS (2)
  ) u_interp_tree (
    .rows    ({base_row, interp_rows}),
    .reduced (interp_pair_next)
  );

  always_ff @(posedge back_clk) begin
    if (rst) begin
      interp_pair <= '0;
    end else begin
      interp_pair <= interp_pair_next;
    end
  end

  // I2, final add, the result lies between the two samples so bits 47:16 hold it exactly
  assign {interp_result, unused_fraction} = interp_pair[0] + interp_pair[1];

  // operand selects decoded one stage early
  always_ff @(posedge back_clk) begin
    if (rst) begin
      select_tap <= 1'b0;
      select_acc <= '0;
      select_input <= 1'b0;
    end else begin
      select_tap <= (mul_src_at[I1] == 2'd0);
      for (int index = 0; index < 4; index++) begin
        select_acc[index] <= (mul_src_at[I1] == 2'd1) && (mul_acc_at[I1] == 2'(index));
      end
      select_input <= (mul_src_at[I1] == 2'd2);
    end
  end

  // The operand is selected in I2, which is the C0 cycle of the slot three ahead. An accumulator
  // that C0 writes in this cycle is taken from its adder, so slot m + 3 sees the value of slot m
  // and slots m + 1 and m + 2 the value before it.
  assign bypass = |(select_acc & accumulate);

  always_comb begin
    operand_next = ({32{select_tap}} & interp_result) | ({32{select_input}} & input_at[I2]);
    for (int index = 0; index < 4; index++) begin
      operand_next = operand_next | ({32{select_acc[index] && !accumulate[index]}} & saturated[index]);
    end
    operand_next = operand_next | ({32{bypass}} & clamped_saturated);
  end

  // operand, tap addend and coefficient digits for X0, with one operand copy for each half of the rows
  assign coef_padded = {coef_at[I2], 1'b0};

  always_comb begin
    for (int group = 0; group < 12; group++) begin
      coef_triple = coef_padded[2 * group +: 3];
      coef_plus_one_next[group] = !coef_triple[2] && (coef_triple[1] != coef_triple[0]);
      coef_plus_two_next[group] = coef_triple == 3'b011;
      coef_minus_one_next[group] = coef_triple[2] && (coef_triple[1] != coef_triple[0]);
      coef_minus_two_next[group] = coef_triple == 3'b100;
    end
  end

  always_ff @(posedge back_clk) begin
    if (rst) begin
      operand <= '0;
      tap_x0 <= '0;
      add_tap <= 1'b0;
      coef_plus_one <= '0;
      coef_plus_two <= '0;
      coef_minus_one <= '0;
      coef_minus_two <= '0;
    end else begin
      operand <= {2{operand_next}};
      tap_x0 <= interp_result;
      add_tap <= (add_src_at[I2] == 2'd1);
      coef_plus_one <= coef_plus_one_next;
      coef_plus_two <= coef_plus_two_next;
      coef_minus_one <= coef_minus_one_next;
      coef_minus_two <= coef_minus_two_next;
    end
  end

  // X0, product and tap sample addend, reduced to three rows
  rvb_dp_booth_rows #(
    .MULTIPLICAND_WIDTH (32),
    .GROUPS             (12),
    .PRODUCT_WIDTH      (56)
  ) u_product_rows (
    .multiplicand  ({{6{operand[1]}}, {6{operand[0]}}}),
    .plus_one      (coef_plus_one),
    .plus_two      (coef_plus_two),
    .minus_one     (coef_minus_one),
    .minus_two     (coef_minus_two),
    .rows          (product_rows),
    .last_negative (product_last_negative)
  );

  // The tap sample times 2^23 (zero unless add_src is 1) stays within 56 bits with the product, so
  // no saturation is lost. Its free bit 22 takes the last digit's +1.
  always_comb begin
    tap_row = add_tap ? {tap_x0[31], tap_x0, 23'd0} : '0;
    tap_row[22] = product_last_negative;
  end

  rvb_dp_csa_tree #(
    .ROWS    (13),
    .WIDTH   (56),
    .OUTPUTS (3)
  ) u_product_tree (
    .rows    ({tap_row, product_rows}),
    .reduced (product_partial_next)
  );

  always_ff @(posedge back_clk) begin
    if (rst) begin
      product_partial <= '0;
    end else begin
      product_partial <= product_partial_next;
    end
  end

  // X1, last level and final add
  rvb_dp_csa_tree #(
    .ROWS    (3),
    .WIDTH   (56),
    .OUTPUTS (2)
  ) u_product_final (
    .rows    (product_partial),
    .reduced (product_pair)
  );

  // accumulator selects decoded one stage early, out of the C0 loop
  always_ff @(posedge back_clk) begin
    if (rst) begin
      product <= '0;
      addend_select <= '0;
      accumulate <= '0;
    end else begin
      product <= product_pair[0] + product_pair[1];
      for (int index = 0; index < 4; index++) begin
        addend_select[index] <= (add_src_at[X1] == 2'd0) && (acc_dst_at[X1] == 2'(index));
        accumulate[index] <= acc_we_at[X1] && (acc_dst_at[X1] == 2'(index));
      end
    end
  end

  // C0, accumulate and saturate, with a saturated copy of each accumulator
  always_comb begin
    addend = '0;
    for (int index = 0; index < 4; index++) begin
      addend = addend | ({56{addend_select[index]}} & accumulator[index]);
    end
  end

  assign total = {addend[55], addend} + {product[55], product};

  always_comb begin
    if (total[56] != total[55]) begin
      clamped = {total[56], {55{!total[56]}}};
    end else begin
      clamped = total[55:0];
    end
  end

  assign clamped_saturated = (clamped[55] != clamped[54]) ? {clamped[55], {31{!clamped[55]}}} : clamped[54:23];

  always_ff @(posedge back_clk) begin
    if (rst) begin
      for (int index = 0; index < 4; index++) begin
        accumulator[index] <= '0;
        saturated[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (accumulate[index]) begin
          accumulator[index] <= clamped;
          saturated[index] <= clamped_saturated;
        end
      end
    end
  end

  // W0, node value and output word
  assign node_value = saturated[node_acc_at[W0]];

  always_ff @(posedge back_clk) begin
    if (rst) begin
      out_push <= 1'b0;
      out_word <= '0;
    end else begin
      out_push <= out_en_at[W0];
      out_word <= {out_chan_at[W0], context_at[W0], node_value};
    end
  end

endmodule
