module rvb_dp_csa_tree #(
  parameter int ROWS    = 13,
  parameter int WIDTH   = 56,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // Each level replaces every group of three rows by a sum row and a carry row. Rows left over
  // pass to the next level, so a late row placed last joins the tree one level later.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LEFT = rows_after(LEVELS);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign row[index] = rows[index];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level - 1].row[3 * group];
        assign b = g_level[level - 1].row[3 * group + 1];
        assign c = g_level[level - 1].row[3 * group + 2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2 * group] = a ^ b ^ c;
        assign row[2 * group + 1] = {majority, 1'b0};
      end

      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign row[index - GROUPS] = g_level[level - 1].row[index];
      end
    end
  end

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_output
    if (index < LEFT) begin : g_row
      assign reduced[index] = g_level[LEVELS].row[index];
    end else begin : g_zero
      assign reduced[index] = '0;
    end
  end

endmodule
