module rvb_secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // check bit j covers the data bits set in row j
  localparam logic [31:0] ROW [7] = '{
    32'h112C4B2D,
    32'h22549556,
    32'h4499269B,
    32'h88E238E3,
    32'h0F03C0FC,
    32'hF003FF00,
    32'hFFFC0000
  };

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROW[row]);
    end
  end

endmodule
