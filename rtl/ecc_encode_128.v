// ============================================================================
// ecc_encode_128.v  Hsiao SEC-DED check bits of 128 data bits
// ============================================================================

module ecc_encode_128 (
  input  wire [127:0] data,
  output wire [8:0]   check
);

  `include "ecc_columns.vh"

  localparam [1151:0] COLUMNS = column_table(3);

  // data bits that feed one check bit
  function [127:0] check_mask;
    input integer check_index;
    integer data_index;
    begin
      for (data_index = 0; data_index < 128; data_index = data_index + 1) begin
        check_mask[data_index] = COLUMNS[data_index * 9 + check_index];
      end
    end
  endfunction

  genvar j;

  generate
    for (j = 0; j < 9; j = j + 1) begin : g_check
      localparam [127:0] MASK = check_mask(j);
      assign check[j] = ^(data & MASK);
    end
  endgenerate

endmodule
