module rvb_reg_core #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                req_level,
  input  logic                req_we,
  input  logic [15:0]         req_addr,
  input  logic [31:0]         req_wdata,
  output logic                ack_level,
  output logic [31:0]         ack_rdata,
  output logic [LANES-1:0]    lane_bus_valid,
  output logic                global_bus_valid,
  output logic                bus_we,
  output logic [11:0]         bus_addr,
  output logic [31:0]         bus_wdata,
  input  logic [32*LANES-1:0] lane_bus_rdata,
  input  logic [31:0]         global_bus_rdata
);

  localparam logic [3:0] GLOBAL_UNIT = 4'd15;

  logic        req_seen;
  logic        busy;
  logic        issue;
  logic [3:0]  access_stage;
  logic [3:0]  unit;
  logic [31:0] unit_rdata;

  rvb_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_level),
    .q   (req_seen)
  );

  assign issue = req_seen && !busy;

  // fields from clk_reg are only loaded here and decoded a cycle later, so the crossing ends on enabled flops
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_we <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
      unit <= '0;
    end else if (issue) begin
      bus_we <= req_we;
      bus_addr <= req_addr[11:0];
      bus_wdata <= req_wdata;
      unit <= req_addr[15:12];
    end
  end

  // one-cycle access at the selected unit
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_bus_valid <= '0;
      global_bus_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bus_valid[lane] <= access_stage[0] && unit == 4'(lane);
      end
      global_bus_valid <= access_stage[0] && unit == GLOBAL_UNIT;
    end
  end

  always_comb begin
    unit_rdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (unit == 4'(lane)) begin
        unit_rdata = lane_bus_rdata[32*lane +: 32];
      end
    end
    if (unit == GLOBAL_UNIT) begin
      unit_rdata = global_bus_rdata;
    end
  end

`ifdef BECRUX_RVB_LANES
  logic lane_answer;
  logic answer;

  // Lanes register the bus at their edge, so their answer comes a cycle after the global unit's.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_answer <= 1'b0;
    end else begin
      lane_answer <= access_stage[3] && unit != GLOBAL_UNIT;
    end
  end

  assign answer = unit == GLOBAL_UNIT ? access_stage[3] : lane_answer;

`endif
  // answer taken two cycles after bus_valid, acknowledge held until the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      access_stage <= '0;
      ack_level <= 1'b0;
      ack_rdata <= '0;
    end else begin
      access_stage <= {access_stage[2:0], issue};
      if (issue) begin
        busy <= 1'b1;
      end else if (!req_seen && access_stage == 4'd0) begin
        busy <= 1'b0;
      end
`ifdef BECRUX_RVB_LANES
      if (answer) begin
`else
      if (access_stage[3]) begin
`endif
        ack_rdata <= unit_rdata;
        ack_level <= req_seen;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

endmodule
