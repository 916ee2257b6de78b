module rvb_dp_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 32,
  parameter int MULTIPLIER_WIDTH   = 24,
  parameter int PRODUCT_WIDTH      = 56,
  localparam int ROWS              = MULTIPLIER_WIDTH / 2 + 1
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]  multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]    multiplier,
  output logic [ROWS-1:0][PRODUCT_WIDTH-1:0] rows
);

  // radix-4 Booth rows of two signed operands, summing to the product modulo 2^PRODUCT_WIDTH
  localparam int M      = MULTIPLICAND_WIDTH;
  localparam int W      = PRODUCT_WIDTH;
  localparam int GROUPS = MULTIPLIER_WIDTH / 2;

  // a row is kept as {~sign, low bits}, which counts 2^M too much, so the last row takes it back
  function automatic logic [W-1:0] sign_correction();
    logic [W-1:0] total;
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + (W'(1) << (M + 2 * group));
    end
    return -total;
  endfunction

  localparam logic [W-1:0] CORRECTION = sign_correction();

  logic [MULTIPLIER_WIDTH:0] padded;
  logic [2:0]                triple;
  logic                      negative;
  logic                      one;
  logic                      two;
  logic [M:0]                selected;
  logic [M:0]                inverted;
  logic [W-1:0]              negate_bits;

  assign padded = {multiplier, 1'b0};

  always_comb begin
    negate_bits = '0;
    for (int group = 0; group < GROUPS; group++) begin
      triple = padded[2 * group +: 3];
      negative = triple[2];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b011) || (triple == 3'b100);
      selected = ({(M + 1){one}} & {multiplicand[M-1], multiplicand}) | ({(M + 1){two}} & {multiplicand, 1'b0});
      inverted = selected ^ {(M + 1){negative}};
      rows[group] = W'({~inverted[M], inverted[M-1:0]}) << (2 * group);
      negate_bits[2 * group] = negative;
    end
    rows[GROUPS] = CORRECTION | negate_bits;
  end

endmodule
