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

  logic [LANES-1:0] lane_owns [4];
  logic [1:0]       lane_bank [LANES];
  logic [7:0]       lane_address [LANES];
  logic [19:0]      frame_read;

  logic [LANES-1:0] underrun;
  logic [2:0]       underrun_of [LANES];
  logic [1:0]       engine_bank_read;

  // Phase of the slot in the lookup stage: slot 0 is there in frame cycle 5, or 6 where the lanes
  // register the frame counter at their edge.
  logic [PW-1:0] phase_next;
  logic          odd_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      reload <= 1'b0;
    end else begin
`ifdef BECRUX_RVB_LANES
      reload <= frame_cycle == 15'd4;
`else
      reload <= frame_cycle == 15'd3;
`endif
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

  // owners are decoded one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      odd <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        engine_owns[b] <= requester(2'(b), '0) == PW'(LANES);
        for (int l = 0; l < LANES; l++) begin
          lane_owns[b][l] <= requester(2'(b), '0) == PW'(l);
        end
      end
    end else begin
      phase <= phase_next;
      odd <= odd_next;
      for (int b = 0; b < 4; b++) begin
        engine_owns[b] <= requester(2'(b), phase_next) == PW'(LANES);
        for (int l = 0; l < LANES; l++) begin
          lane_owns[b][l] <= requester(2'(b), phase_next) == PW'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_read <= '0;
    end else begin
      frame_read <= frame_tap;
    end
  end

  // lookup cycle: the cache-end request registers select the stream's entry
  // and the ring word, and the bank is read. the extent and ring checks are
  // left to the read cycle, so that only the stream multiplexers, the 6-bit
  // ring word add and the bank multiplexers follow the request registers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [5:0]  tap_base;
    logic [5:0]  position;
    logic        served;

    logic        read_valid;
    logic        read_miss;
    logic        read_older;
    logic [2:0]  read_stream;
    logic [1:0]  read_select;
    logic [1:0]  read_high;
    logic [1:0]  read_bank;
    logic        read_enable;
    logic        read_full;
    logic [19:0] read_start;
    logic [17:0] read_delay;
    logic [3:0]  read_status;
    logic [1:0]  read_tag;

    logic        before_start;
    logic        unreached;
    logic        in_extent;
    logic [1:0]  half_status;
    logic        half_tag;
    logic        half_ok;
    logic        ok;
    logic [127:0] word;
    logic [31:0] sample;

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

    assign tap_base = frame_tap[5:0] + 6'(l) - 6'(req_older[l]);
    assign position = tap_base - tap_delay[18*l +: 6];
    assign lane_bank[l] = tap_rbank[2*l +: 2];
    assign lane_address[l] = {tap_rring[5*l +: 5], position[4:2]};
    assign served = lane_owns[lane_bank[l]][l];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
        read_miss <= 1'b0;
        read_older <= 1'b0;
        read_stream <= '0;
        read_select <= '0;
        read_high <= '0;
        read_bank <= '0;
        read_enable <= 1'b0;
        read_full <= 1'b0;
        read_start <= '0;
        read_delay <= '0;
        read_status <= '0;
        read_tag <= '0;
      end else begin
        read_valid <= req_valid[l] && served;
        read_miss <= req_valid[l] && !served;
        read_older <= req_older[l];
        read_stream <= req_stream[l];
        read_select <= position[1:0];
        read_high <= position[5:4];
        read_bank <= lane_bank[l];
        read_enable <= tap_enable[l];
        read_full <= tap_full[l];
        read_start <= tap_start[20*l +: 20];
        read_delay <= tap_delay[18*l +: 18];
        read_status <= tap_status[4*l +: 4];
        read_tag <= tap_tag[2*l +: 2];
      end
    end

    // read cycle: the checks run beside the macro access, on the stream's
    // state as it was when the bank was read. the frame difference is signed,
    // and the sample is reached when the difference less the tap's age is not
    // negative, both sums being formed side by side
    assign before_start = (frame_read - read_start) >= 20'h80000;
    assign unreached = (frame_read - read_start - 20'(read_delay) - 20'(read_older)) >= 20'h80000;
    assign in_extent = read_enable && (read_full || (!before_start && !unreached));
    assign half_status = read_high[0] ? read_status[3:2] : read_status[1:0];
    assign half_tag = read_high[0] ? read_tag[1] : read_tag[0];
    assign half_ok = half_status == 2'd2 && half_tag == read_high[1];
    assign ok = read_valid && in_extent && half_ok;

    assign word = bank_rdata[128*read_bank +: 128];
    assign sample = word[32*read_select +: 32];

    always_ff @(posedge clk) begin
      if (rst) begin
        ext_rd_data[32*l +: 32] <= '0;
        ext_rd_miss[l] <= 1'b0;
        underrun[l] <= 1'b0;
        underrun_of[l] <= '0;
      end else begin
        ext_rd_data[32*l +: 32] <= ok ? sample : 32'd0;
        ext_rd_miss[l] <= read_miss;
        underrun[l] <= read_valid && in_extent && !half_ok;
        underrun_of[l] <= read_stream;
      end
    end

    assign underrun_valid[l] = underrun[l];
    assign underrun_stream[3*l +: 3] = underrun_of[l];
  end

  // bank address multiplexers
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[8*b +: 8] = engine_address;
      if (engine_owns[b]) begin
        bank_enable[b] = engine_valid && engine_bank == 2'(b);
        bank_write[b] = engine_valid && engine_bank == 2'(b) && engine_write;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (lane_owns[b][l]) begin
            bank_enable[b] = req_valid[l] && lane_bank[l] == 2'(b);
            bank_address[8*b +: 8] = lane_address[l];
          end
        end
      end
    end

    assign bank_wdata[128*b +: 128] = engine_wdata;
  end

  // engine read data: the macro output is valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_bank_read <= '0;
    end else begin
      engine_bank_read <= engine_bank;
    end
  end

  assign engine_rdata = bank_rdata[128*engine_bank_read +: 128];

endmodule
