module rvb_dp_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 32,
  parameter int GROUPS             = 12,
  parameter int PRODUCT_WIDTH      = 56
) (
  input  logic [GROUPS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [GROUPS-1:0]                    plus_one,
  input  logic [GROUPS-1:0]                    plus_two,
  input  logic [GROUPS-1:0]                    minus_one,
  input  logic [GROUPS-1:0]                    minus_two,
  output logic [GROUPS-1:0][PRODUCT_WIDTH-1:0] rows,
  output logic                                 last_negative
);

  localparam int M = MULTIPLICAND_WIDTH;
  localparam int W = PRODUCT_WIDTH;

  logic [M:0]        single;
  logic [M:0]        double;
  logic [M:0]        selected;
  logic [GROUPS-1:0] negative;
  logic [W:0]        row;

  assign negative = minus_one | minus_two;

  // Each group takes its own copy of the multiplicand, so a caller can split a heavy fan-out over
  // several registers. A negative digit selects the inverted multiple, and its +1 goes into the free low bits of the
  // next row. The caller places the last one, at bit 2 (GROUPS - 1), in a row of its own. Sign
  // extension is folded into each row as {1, ~s} above its field and as {~s, s, s} in row 0, so no
  // constant row is needed.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      single = {multiplicand[group][M-1], multiplicand[group]};
      double = {multiplicand[group], 1'b0};
      selected = ({(M + 1){plus_one[group]}} & single)
               | ({(M + 1){plus_two[group]}} & double)
               | ({(M + 1){minus_one[group]}} & ~single)
               | ({(M + 1){minus_two[group]}} & ~double);
      row = '0;
      row[M:0] = {~selected[M], selected[M-1:0]};
      if (group == 0) begin
        row[M+2:M] = {~selected[M], selected[M], selected[M]};
      end else begin
        row[M+1] = 1'b1;
      end
      row = row << (2 * group);
      if (group > 0) begin
        row[2 * group - 2] = negative[group - 1];
      end
      // without the top term of the constant inside the product width, the last row carries it
      if (group == GROUPS - 1) begin
        for (int bit_index = M + 2 * GROUPS; bit_index < W; bit_index++) begin
          row[bit_index] = 1'b1;
        end
      end
      rows[group] = row[W-1:0];
    end
  end

  assign last_negative = negative[GROUPS-1];

endmodule
