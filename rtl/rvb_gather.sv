module rvb_gather #(
  parameter int LANES   = 4,
  parameter int STREAMS = 8 * LANES
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [4:0]           frame_node,
  input  logic [STREAMS-1:0]   enable,

  input  logic [LANES-1:0]     ext_wr_valid,
  input  logic [3*LANES-1:0]   ext_wr_stream,
  input  logic [32*LANES-1:0]  ext_wr_data,

  output logic [3*LANES-1:0]   node_stream,
  input  logic [2*LANES-1:0]   node_wbank,
  input  logic [5*LANES-1:0]   node_wring,

  output logic [LANES-1:0]     done_valid,
  output logic [3*LANES-1:0]   done_stream,
  output logic [3*LANES-1:0]   done_word,
  output logic [128*LANES-1:0] done_data,
  output logic [2*LANES-1:0]   done_wbank,
  output logic [5*LANES-1:0]   done_wring,
  input  logic [LANES-1:0]     done_accept,
  output logic [LANES-1:0]     drop_valid,
  output logic [3*LANES-1:0]   drop_stream
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        valid;
    logic [2:0]  stream;
    logic [31:0] data;
    logic [4:0]  position;
    logic        live;
    logic        last;
    logic [95:0] gather [8];

    // cache-end register of the node write
    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        stream <= '0;
        data <= '0;
      end else begin
        valid <= ext_wr_valid[l];
        stream <= ext_wr_stream[3*l +: 3];
        data <= ext_wr_data[32*l +: 32];
      end
    end

    // samples of lane l sit one position later in each word, so the lanes
    // complete their words in different frames
    assign node_stream[3*l +: 3] = stream;
    assign position = frame_node + 5'(l);
    assign live = valid && enable[8*l + stream];
    assign last = position[1:0] == 2'd3;

    for (genvar s = 0; s < 8; s++) begin : g_stream
      logic        write;
      logic        gclk;
      logic [95:0] value;

      assign write = live && !last && stream == 3'(s);

      rvb_clock_gate u_gate (
        .clk         (clk),
        .enable      (write || rst),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        if (rst) begin
          value <= '0;
        end else if (write) begin
          case (position[1:0])
            2'd0: value[31:0] <= data;
            2'd1: value[63:32] <= data;
            default: value[95:64] <= data;
          endcase
        end
      end

      assign gather[s] = value;
    end

    // completed words wait here for the line engine's bank phase; a word that
    // completes while the previous one still waits is dropped
    always_ff @(posedge clk) begin
      if (rst) begin
        done_valid[l] <= 1'b0;
        done_stream[3*l +: 3] <= '0;
        done_word[3*l +: 3] <= '0;
        done_data[128*l +: 128] <= '0;
        done_wbank[2*l +: 2] <= '0;
        done_wring[5*l +: 5] <= '0;
      end else if (live && last && (!done_valid[l] || done_accept[l])) begin
        done_valid[l] <= 1'b1;
        done_stream[3*l +: 3] <= stream;
        done_word[3*l +: 3] <= position[4:2];
        done_data[128*l +: 128] <= {data, gather[stream]};
        done_wbank[2*l +: 2] <= node_wbank[2*l +: 2];
        done_wring[5*l +: 5] <= node_wring[5*l +: 5];
      end else if (done_accept[l]) begin
        done_valid[l] <= 1'b0;
      end
    end

    assign drop_valid[l] = live && last && done_valid[l] && !done_accept[l];
    assign drop_stream[3*l +: 3] = stream;
  end

endmodule
