module rvb_stream_in #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             sin_valid,
  output logic             sin_ready,
  input  logic [39:0]      sin_data,
  output logic [LANES-1:0] in_valid,
  output logic [3:0]       in_context,
  output logic             in_channel,
  output logic [31:0]      in_sample
);

  logic        port_valid;
  logic [39:0] port_data;

  // taken straight from the reset synchronizer so that it falls with the reset pin
  assign sin_ready = !rst;

  // west-edge port register
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= sin_valid;
      if (sin_valid) begin
        port_data <= sin_data;
      end
    end
  end

  // lane decode, words for a lane number of LANES or more are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
      in_context <= '0;
      in_channel <= 1'b0;
      in_sample <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        in_valid[lane] <= port_valid && port_data[39:37] == 3'(lane);
      end
      if (port_valid) begin
        in_context <= port_data[35:32];
        in_channel <= port_data[36];
        in_sample <= port_data[31:0];
      end
    end
  end

endmodule
