module rvb_global_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  output logic        cache_bus_valid,
  output logic        cache_bus_we,
  output logic [8:0]  cache_bus_addr,
  output logic [31:0] cache_bus_wdata,
  input  logic [31:0] cache_bus_rdata,
  input  logic [14:0] frame_cycle,
  input  logic [15:0] frame_number,
  input  logic        frame_slip,
  input  logic        clear_busy
);

  localparam logic [11:0] STATUS = 12'h200;
  localparam logic [11:0] IDENT = 12'h201;
  localparam logic [11:0] FRAME = 12'h202;
  localparam logic [15:0] IDENT_CODE = 16'hBEC5;

  logic        cache_select;
  logic        own_valid;
  logic        slip_flag;
  logic [1:0]  read_select;
  logic        read_cache;
  logic        read_own;
  logic        read_pending;
  logic        answer_cache;
  logic [31:0] answer_own;

  // 0x000 to 0x1FF belong to the line cache, whose answer keeps the same two-cycle latency
  assign cache_select = bus_addr[11:9] == 3'd0;
  assign cache_bus_valid = bus_valid && cache_select;
  assign cache_bus_we = bus_we;
  assign cache_bus_addr = bus_addr[8:0];
  assign cache_bus_wdata = bus_wdata;
  assign own_valid = bus_valid && !cache_select;

  // a slip in the cycle of a clearing write wins
  always_ff @(posedge clk) begin
    if (rst) begin
      slip_flag <= 1'b0;
    end else if (frame_slip) begin
      slip_flag <= 1'b1;
    end else if (own_valid && bus_we && bus_addr == STATUS && bus_wdata[0]) begin
      slip_flag <= 1'b0;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
      read_cache <= 1'b0;
      read_own <= 1'b0;
      read_pending <= 1'b0;
      answer_cache <= 1'b0;
      answer_own <= '0;
    end else begin
      if (bus_valid) begin
        read_cache <= cache_select;
        read_own <= bus_addr == STATUS || bus_addr == IDENT || bus_addr == FRAME;
        read_select <= bus_addr[1:0];
      end
      read_pending <= bus_valid;
      if (read_pending) begin
        answer_cache <= read_cache;
        if (!read_own) begin
          answer_own <= '0;
        end else begin
          case (read_select)
            2'd0: answer_own <= {30'd0, clear_busy, slip_flag};
            2'd1: answer_own <= {IDENT_CODE, 12'd0, 4'(LANES)};
            default: answer_own <= {frame_number, 1'b0, frame_cycle};
          endcase
        end
      end
    end
  end

  assign bus_rdata = answer_cache ? cache_bus_rdata : answer_own;

endmodule
