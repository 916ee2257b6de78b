module rvb_dm_bank (
  input  logic        clk,
  input  logic        rst,

  input  logic        clear,
  input  logic [10:0] clear_addr,
  input  logic        read,
  input  logic [10:0] read_addr,
  input  logic        direct,
  input  logic [10:0] direct_addr,
  input  logic [38:0] direct_word,
  input  logic        retire,
  input  logic [10:0] retire_addr,
  input  logic [38:0] retire_word,

  output logic        active,
  output logic [38:0] read_data
);

  logic        port_write;
  logic [10:0] port_addr;
  logic [38:0] port_word;

  // port registers, placed at the macro so that its inputs come straight from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      port_write <= 1'b0;
      port_addr <= '0;
      port_word <= '0;
    end else begin
      active <= clear || read || direct || retire;
      port_write <= clear || direct || retire;
      if (clear) begin
        port_addr <= clear_addr;
      end else if (read) begin
        port_addr <= read_addr;
      end else if (direct) begin
        port_addr <= direct_addr;
      end else begin
        port_addr <= retire_addr;
      end
      if (direct) begin
        port_word <= direct_word;
      end else begin
        port_word <= retire_word;
      end
    end
  end

  rvb_sram_2048x39 u_sram (
    .clk        (clk),
    .enable     (active),
    .write      (port_write),
    .address    (port_addr),
    .write_data (port_word),
    .read_data  (read_data)
  );

endmodule
