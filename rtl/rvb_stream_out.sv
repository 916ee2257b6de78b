module rvb_stream_out #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [LANES-1:0]    out_valid,
  input  logic [37*LANES-1:0] out_word,
  output logic [LANES-1:0]    out_pop,
  input  logic [23:0]         frame_number,
  output logic                sout_valid,
  input  logic                sout_ready,
  output logic [63:0]         sout_data
);

  localparam int DEPTH = 4;

  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] pop_previous;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] grant;
  logic [2:0]       last_lane;
  logic [2:0]       pop_lane;
  logic [36:0]      pop_word;

  logic [63:0]      queue [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       queue_count;
  logic             queue_space;
  logic             landing;
  logic             port_load;
  logic             port_valid;

  // pops of the last two cycles are not yet seen in head_valid
  assign eligible = head_valid & ~out_pop & ~pop_previous;
  assign queue_space = queue_count + {2'b00, |out_pop} < 3'(DEPTH);

  function automatic int lane_after(input logic [2:0] base, input int offset);
    int lane;
    lane = int'(base) + offset;
    return lane >= LANES ? lane - LANES : lane;
  endfunction

  // round-robin grant, starting after the last lane served
  always_comb begin
    grant = '0;
    for (int offset = 1; offset <= LANES; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (queue_space && grant == '0 && eligible[lane] && lane == lane_after(last_lane, offset)) begin
          grant[lane] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    pop_lane = '0;
    pop_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_pop[lane]) begin
        pop_lane = 3'(lane);
        pop_word = out_word[37*lane +: 37];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      out_pop <= '0;
      pop_previous <= '0;
      last_lane <= 3'(LANES - 1);
    end else begin
      head_valid <= out_valid;
      out_pop <= grant;
      pop_previous <= out_pop;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          last_lane <= 3'(lane);
        end
      end
    end
  end

  // word queue at the west edge, tagged when the word leaves its lane
  assign landing = |out_pop;
  assign port_load = queue_count != 0 && (!port_valid || sout_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue[entry] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (landing) begin
        queue[write_pointer] <= {frame_number, pop_lane, pop_word};
        write_pointer <= write_pointer + 2'd1;
      end
      if (port_load) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'b00, landing} - {2'b00, port_load};
    end
  end

  // port register, held until sout_ready
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      sout_data <= '0;
    end else begin
      if (port_load) begin
        port_valid <= 1'b1;
        sout_data <= queue[read_pointer];
      end else if (sout_ready) begin
        port_valid <= 1'b0;
      end
    end
  end

  assign sout_valid = port_valid && !rst;

endmodule
