module rvb_input_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_request,
  input  logic        frame_start,
  input  logic        frame_parity,

  input  logic        in_valid,
  input  logic [3:0]  in_context,
  input  logic        in_channel,
  input  logic [31:0] in_sample,

  input  logic        read_parity,
  input  logic [3:0]  read_context,
  input  logic        read_channel,
  output logic [31:0] read_sample,
  output logic        read_present,
  output logic        dropped
);

  logic        word_valid;
  logic        word_taken;
  logic [5:0]  word_index;
  logic [31:0] word_sample;
  logic        clear;
  logic        clear_set;
  logic        duplicate;
  logic        accept;
  logic [63:0] present;
  logic [31:0] sample_of [64];
  logic [5:0]  read_index;

  // Words are written one cycle after they arrive, which keeps the set of the new frame intact
  // until the last slot of the old frame has read it in D0.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_taken <= 1'b0;
      word_index <= '0;
      word_sample <= '0;
      clear <= 1'b0;
      clear_set <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_taken <= run_request;
      clear <= frame_start;
      clear_set <= frame_parity;
      if (in_valid) begin
        word_index <= {frame_parity, in_context, in_channel};
        word_sample <= in_sample;
      end
    end
  end

  // a flag of the set being cleared counts as clear
  assign duplicate = present[word_index] && !(clear && clear_set == word_index[5]);
  assign accept = word_valid && word_taken && !duplicate;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
    end else begin
      dropped <= word_valid && (!word_taken || duplicate);
    end
  end

  // presence flags
  always_ff @(posedge clk) begin
    if (rst) begin
      present <= '0;
    end else begin
      for (int index = 0; index < 64; index++) begin
        if (accept && word_index == 6'(index)) begin
          present[index] <= 1'b1;
        end else if (clear && clear_set == 1'(index >> 5)) begin
          present[index] <= 1'b0;
        end
      end
    end
  end

  // Samples are stored inverted. The library's flip-flops have only an inverted output, so the
  // read multiplexer then takes them without an inverter on each of the 2,048 bits.
  for (genvar index = 0; index < 64; index++) begin : g_register
    logic        register_clk;
    logic [31:0] sample_inverted;

    rvb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || accept && word_index == 6'(index)),
      .test_enable (scan_en),
      .gclk        (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (rst) begin
        sample_inverted <= '1;
      end else begin
        sample_inverted <= ~word_sample;
      end
    end

    assign sample_of[index] = ~sample_inverted;
  end

  // a slot reads the set that the frame before it filled
  assign read_index = {!read_parity, read_context, read_channel};
  assign read_present = present[read_index];
  assign read_sample = read_present ? sample_of[read_index] : '0;

endmodule
