module rvb_secded_decode (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [6:0]  recoded;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit;

  rvb_secded_encode u_recode (
    .data  (code[31:0]),
    .check (recoded)
  );

  assign syndrome = recoded ^ code[38:32];

  // the encoder with one data bit set gives that bit's column, and folds to constants
  for (genvar index = 0; index < 32; index++) begin : g_column
    logic [6:0] column;

    rvb_secded_encode u_column (
      .data  (32'd1 << index),
      .check (column)
    );

    assign flip[index] = (syndrome == column);
  end

  assign check_bit = (syndrome != 7'h00) && ((syndrome & (syndrome - 7'h01)) == 7'h00);

  // anything other than one flipped data or check bit reads as zero
  assign corrected = (|flip) || check_bit;
  assign uncorrectable = (syndrome != 7'h00) && !corrected;
  assign data = uncorrectable ? 32'd0 : code[31:0] ^ flip;

endmodule
