module rvb_output_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [36:0] push_word,
  input  logic        pop,
  output logic        head_valid,
  output logic [36:0] head_word,
  output logic        overflow
);

  localparam int DEPTH = 8;

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        take;
  logic        accept;
  logic [36:0] word_of [DEPTH];

`ifdef BECRUX_RVB_LANES
  logic        pop_seen;

  // The pop from the hub is registered at the lane's edge and acts a cycle later. head_valid
  // leaves out a word that is already popped, so the hub sees the count as in the flat engine.
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_seen <= 1'b0;
    end else begin
      pop_seen <= pop;
    end
  end

  assign take = pop_seen && count != 4'd0;
`else
  // a push into a full FIFO is taken when the head leaves in the same cycle
  assign take = pop && head_valid;
`endif
  assign accept = push && (count != 4'(DEPTH) || take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      overflow <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, accept} - {3'd0, take};
      overflow <= push && !accept;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [36:0] word;

    rvb_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || accept && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= push_word;
      end
    end

    assign word_of[entry] = word;
  end

`ifdef BECRUX_RVB_LANES
  assign head_valid = count > {3'd0, pop_seen};
`else
  assign head_valid = count != 4'd0;
`endif
  assign head_word = word_of[read_pointer];

endmodule
