module rvb_frame_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        sin_frame,
  input  logic        any_running,
  output logic [14:0] frame_cycle,
  output logic        frame_start,
  output logic [23:0] frame_number,
  output logic        frame_slip
);

  localparam logic [14:0] LAST_CYCLE = 15'd23999;

  logic frame_mark;
  logic last_cycle;
  logic align;
  logic restart;

  // west-edge port register
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_mark <= 1'b0;
    end else begin
      frame_mark <= sin_frame;
    end
  end

  // the mark is one cycle behind the pin, so a mark on time meets frame cycle 23,999
  assign last_cycle = frame_cycle == LAST_CYCLE;
  assign align = frame_mark && !any_running;
  assign restart = last_cycle || align;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cycle <= '0;
      frame_start <= 1'b1;
      frame_number <= '0;
      frame_slip <= 1'b0;
    end else begin
      frame_cycle <= restart ? '0 : frame_cycle + 15'd1;
      frame_start <= restart;
      if (restart) begin
        frame_number <= frame_number + 24'd1;
      end
      frame_slip <= frame_mark && any_running && !last_cycle;
    end
  end

endmodule
