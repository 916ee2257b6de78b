module rvb_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  logic       ack_seen;
  logic       ack_valid;
  logic [1:0] ack_count;
  logic       ack_raised;

  rvb_sync u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // a new request waits until the core has dropped the previous acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      req_level <= 1'b0;
    end else if (req_level) begin
      req_level <= reg_req;
    end else begin
      req_level <= reg_req && !ack_seen && !ack_raised;
    end
  end

  // the request fields change no earlier than one cycle after req_level falls, in reset too,
  // because the core may still take them until its synchronizer has seen the fall.
  always_ff @(posedge clk) begin
    if (rst && !req_level) begin
      req_we <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (!req_level) begin
      req_we <= reg_we;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // the read data is taken in the first cycle of the acknowledge, and reg_ack rises only after
  // three more cycles without a core reset, so that a reset of the core during the transfer
  // cannot pass on cleared data.
  assign ack_valid = ack_seen && !core_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_count <= '0;
      ack_raised <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (!ack_valid) begin
        ack_count <= '0;
      end else if (ack_count != 2'd3) begin
        ack_count <= ack_count + 2'd1;
      end
      if (ack_valid && ack_count == 2'd0) begin
        reg_rdata <= ack_rdata;
      end
      ack_raised <= ack_valid && ack_count == 2'd3;
    end
  end

  assign reg_ack = ack_raised && !rst;

endmodule
