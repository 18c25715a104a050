// ============================================================================
// ecc_columns.vh  Hsiao code columns of the 128-bit half
// ============================================================================

// Columns of data bits 0 to 127, 9 bits each: every weight-3 value, then the
// first 44 values of weight 5, both in ascending order. Called with 3.
function [1151:0] column_table;
  input integer low_weight;
  integer weight;
  integer value;
  integer column;
  integer count;
  integer bit_index;
  reg [8:0] bits;
  begin
    column_table = {1152{1'b0}};
    column = 0;
    for (weight = low_weight; weight <= low_weight + 2; weight = weight + 2) begin
      for (value = 0; value < 512; value = value + 1) begin
        bits = value[8:0];
        count = 0;
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
          count = count + {31'd0, bits[bit_index]};
        end
        if (count == weight && column < 128) begin
          column_table[column * 9 +: 9] = bits;
          column = column + 1;
        end
      end
    end
  end
endfunction
