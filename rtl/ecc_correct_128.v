// ============================================================================
// ecc_correct_128.v  Hsiao SEC-DED syndrome decode and correction
// ============================================================================

module ecc_correct_128 (
  input  wire [127:0] data,
  input  wire [8:0]   check,
  output wire [127:0] corrected_data,
  output wire         single_error,
  output wire         uncorrectable
);

  `include "ecc_columns.vh"

  localparam [1151:0] COLUMNS = column_table(3);

  wire [8:0]   computed_check;
  wire [8:0]   syndrome;
  wire [127:0] flip;
  wire         check_bit_error;

  ecc_encode_128 u_encode (
    .data  (data),
    .check (computed_check)
  );

  assign syndrome = check ^ computed_check;

  // data bit decode
  genvar i;

  generate
    for (i = 0; i < 128; i = i + 1) begin : g_flip
      assign flip[i] = (syndrome == COLUMNS[i * 9 +: 9]);
    end
  endgenerate

  // a syndrome of weight one is a check bit error, and the data stands
  assign check_bit_error = (syndrome != 9'd0) && ((syndrome & (syndrome - 9'd1)) == 9'd0);

  assign corrected_data = data ^ flip;
  assign single_error   = (|flip) | check_bit_error;
  assign uncorrectable  = (syndrome != 9'd0) && !single_error;

endmodule
