module rvb_crossbar #(
  parameter int LANES = 4,
  parameter int P     = LANES + 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [14:0]          frame_cycle,
  input  logic [19:0]          frame_tap,

  input  logic [LANES-1:0]     ext_rd_valid,
  input  logic [3*LANES-1:0]   ext_rd_stream,
  input  logic [LANES-1:0]     ext_rd_older,
  output logic [32*LANES-1:0]  ext_rd_data,
  output logic [LANES-1:0]     ext_rd_miss,

  output logic [3*LANES-1:0]   tap_stream,
  input  logic [LANES-1:0]     tap_enable,
  input  logic [18*LANES-1:0]  tap_delay,
  input  logic [2*LANES-1:0]   tap_rbank,
  input  logic [5*LANES-1:0]   tap_rring,
  input  logic [20*LANES-1:0]  tap_start,
  input  logic [LANES-1:0]     tap_full,
  input  logic [4*LANES-1:0]   tap_status,
  input  logic [2*LANES-1:0]   tap_tag,
  output logic [LANES-1:0]     underrun_valid,
  output logic [3*LANES-1:0]   underrun_stream,

  output logic [3:0]           engine_owns,
  input  logic                 engine_valid,
  input  logic [1:0]           engine_bank,
  input  logic                 engine_write,
  input  logic [7:0]           engine_address,
  input  logic [127:0]         engine_wdata,
  output logic [127:0]         engine_rdata,

  output logic [3:0]           bank_enable,
  output logic [3:0]           bank_write,
  output logic [31:0]          bank_address,
  output logic [511:0]         bank_wdata,
  input  logic [511:0]         bank_rdata
);

  localparam int PW = $clog2(P + 1);

  logic [PW-1:0] phase;
  logic          odd;
  logic          reload;

  logic [LANES-1:0] req_valid;
  logic [2:0]       req_stream [LANES];
  logic [LANES-1:0] req_older;

  logic [LANES-1:0] lane_enable;
  logic [7:0]       lane_address [LANES];
  logic [1:0]       lane_bank [LANES];

  logic [LANES-1:0] ok;
  logic [LANES-1:0] miss;
  logic [LANES-1:0] underrun;
  logic [1:0]       select [LANES];
  logic [1:0]       bank_of [LANES];
  logic [2:0]       stream_of [LANES];
  logic [1:0]       engine_bank_read;

  // phase of the slot in the lookup stage: slot 0 is there in frame cycle 5
  logic [PW-1:0] phase_next;
  logic          odd_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      reload <= 1'b0;
    end else begin
      reload <= frame_cycle == 15'd3;
    end
  end

  always_comb begin
    phase_next = phase;
    odd_next = !odd;
    if (reload) begin
      phase_next = '0;
      odd_next = 1'b0;
    end else if (odd) begin
      phase_next = (phase == PW'(P - 1)) ? '0 : phase + 1'b1;
    end
  end

  // bank b serves requester (b + phase) mod P, the line engine being requester LANES
  function automatic logic [PW-1:0] requester(input logic [1:0] bank, input logic [PW-1:0] ph);
    logic [PW:0] sum;
    sum = (PW + 1)'(bank) + (PW + 1)'(ph);
    if (sum >= (PW + 1)'(P)) begin
      sum = sum - (PW + 1)'(P);
    end
    return sum[PW-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      odd <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        engine_owns[b] <= requester(2'(b), '0) == PW'(LANES);
      end
    end else begin
      phase <= phase_next;
      odd <= odd_next;
      for (int b = 0; b < 4; b++) begin
        engine_owns[b] <= requester(2'(b), phase_next) == PW'(LANES);
      end
    end
  end

  // cache-end request registers and lookup
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [18:0] age;
    logic [19:0] since;
    logic [5:0]  position;
    logic        in_extent;
    logic        served;
    logic [1:0]  half_status;
    logic        half_tag;
    logic        half_ok;

    always_ff @(posedge clk) begin
      if (rst) begin
        req_valid[l] <= 1'b0;
        req_stream[l] <= '0;
        req_older[l] <= 1'b0;
      end else begin
        req_valid[l] <= ext_rd_valid[l];
        req_stream[l] <= ext_rd_stream[3*l +: 3];
        req_older[l] <= ext_rd_older[l];
      end
    end

    assign tap_stream[3*l +: 3] = req_stream[l];

    assign age = {1'b0, tap_delay[18*l +: 18]} + 19'(req_older[l]);
    assign position = frame_tap[5:0] + 6'(l) - tap_delay[18*l +: 6] - 6'(req_older[l]);
    assign since = frame_tap - tap_start[20*l +: 20];
    assign in_extent = tap_enable[l] && (tap_full[l] || (!since[19] && since[18:0] >= age));
    assign served = requester(tap_rbank[2*l +: 2], phase) == PW'(l);
    assign half_status = position[4] ? tap_status[4*l + 2 +: 2] : tap_status[4*l +: 2];
    assign half_tag = position[4] ? tap_tag[2*l + 1] : tap_tag[2*l];
    assign half_ok = half_status == 2'd2 && half_tag == position[5];

    assign lane_enable[l] = req_valid[l] && served;
    assign lane_address[l] = {tap_rring[5*l +: 5], position[4:2]};
    assign lane_bank[l] = tap_rbank[2*l +: 2];

    always_ff @(posedge clk) begin
      if (rst) begin
        ok[l] <= 1'b0;
        miss[l] <= 1'b0;
        underrun[l] <= 1'b0;
        select[l] <= '0;
        bank_of[l] <= '0;
        stream_of[l] <= '0;
      end else begin
        ok[l] <= lane_enable[l] && in_extent && half_ok;
        miss[l] <= req_valid[l] && !served;
        underrun[l] <= req_valid[l] && served && in_extent && !half_ok;
        select[l] <= position[1:0];
        bank_of[l] <= lane_bank[l];
        stream_of[l] <= req_stream[l];
      end
    end

    assign underrun_valid[l] = underrun[l];
    assign underrun_stream[3*l +: 3] = stream_of[l];
  end

  // bank address multiplexers
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [PW-1:0] owner;

    assign owner = requester(2'(b), phase);

    always_comb begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[8*b +: 8] = engine_address;
      if (owner == PW'(LANES)) begin
        bank_enable[b] = engine_valid && engine_bank == 2'(b);
        bank_write[b] = engine_valid && engine_bank == 2'(b) && engine_write;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (owner == PW'(l)) begin
            bank_enable[b] = lane_enable[l] && lane_bank[l] == 2'(b);
            bank_address[8*b +: 8] = lane_address[l];
          end
        end
      end
    end

    assign bank_wdata[128*b +: 128] = engine_wdata;
  end

  // read data: the macro output is valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_bank_read <= '0;
    end else begin
      engine_bank_read <= engine_bank;
    end
  end

  assign engine_rdata = bank_rdata[128*engine_bank_read +: 128];

  for (genvar l = 0; l < LANES; l++) begin : g_response
    logic [127:0] word;
    logic [31:0]  sample;

    assign word = bank_rdata[128*bank_of[l] +: 128];
    assign sample = word[32*select[l] +: 32];

    always_ff @(posedge clk) begin
      if (rst) begin
        ext_rd_data[32*l +: 32] <= '0;
        ext_rd_miss[l] <= 1'b0;
      end else begin
        ext_rd_data[32*l +: 32] <= ok[l] ? sample : 32'd0;
        ext_rd_miss[l] <= miss[l];
      end
    end
  end

endmodule
