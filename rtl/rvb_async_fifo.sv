module rvb_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR  = 2
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_stop,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR:0]    wr_used,
  output logic             wr_zero,

  input  logic             rd_clk,
  input  logic             rd_stop,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_zero
);

  localparam int DEPTH = 1 << ADDR;

  logic [ADDR:0]    wr_bin;
  logic [ADDR:0]    wr_gray;
  logic [ADDR:0]    rd_bin;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    rd_gray_seen;
  logic [ADDR:0]    wr_gray_seen;
  logic [ADDR:0]    rd_bin_seen;
  logic [ADDR:0]    wr_bin_next;
  logic [ADDR:0]    rd_bin_next;
  logic             wr_full;
  logic             push_ok;
  logic             rd_empty;
  logic             load;
  logic             storage_clk;
  logic             head_clk;
  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  assign push_ok = wr_push && !wr_stop && !wr_full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push_ok) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  rvb_sync #(.WIDTH(ADDR + 1)) u_rd_ptr_sync (
    .clk (wr_clk),
    .rst (wr_stop),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  always_comb begin
    rd_bin_seen[ADDR] = rd_gray_seen[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      rd_bin_seen[i] = rd_bin_seen[i + 1] ^ rd_gray_seen[i];
    end
  end

  assign wr_used = wr_bin - rd_bin_seen;
  assign wr_full = wr_used[ADDR];
  assign wr_zero = (wr_bin == '0);

  // storage
  rvb_clock_gate u_storage_gate (
    .clk         (wr_clk),
    .enable      (push_ok || wr_rst),
    .test_enable (scan_en),
    .gclk        (storage_clk)
  );

  // storage has no reset: the far side can still read entries written before
  // it sees this side's reset, and must find them intact
  always_ff @(posedge storage_clk) begin
    if (push_ok) begin
      memory[wr_bin[ADDR-1:0]] <= wr_data;
    end
  end

  // read side
  assign rd_empty = (rd_gray == wr_gray_seen);
  assign load = !rd_stop && !rd_empty && (!rd_valid || rd_pop);
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_zero = (rd_bin == '0);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (load) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  rvb_sync #(.WIDTH(ADDR + 1)) u_wr_ptr_sync (
    .clk (rd_clk),
    .rst (rd_stop),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  // head register: the storage, written on the other clock, reaches only
  // this register, and the reader works from its copy. it empties whenever
  // the read side stops, together with the pointers
  always_ff @(posedge rd_clk) begin
    if (rd_stop) begin
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  rvb_clock_gate u_head_gate (
    .clk         (rd_clk),
    .enable      (load || rd_stop),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rd_stop) begin
      rd_data <= '0;
    end else if (load) begin
      rd_data <= memory[rd_bin[ADDR-1:0]];
    end
  end

endmodule
