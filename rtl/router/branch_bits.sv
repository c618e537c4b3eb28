// Bitmap bits of each branch
module branch_bits (
  input  logic [7:0]       own_column,
  input  logic [7:0]       own_row,
  input  logic [7:0]       west_columns,
  input  logic [7:0]       east_columns,
  input  logic [7:0]       north_rows,
  input  logic [7:0]       south_rows,
  output logic [4:0][63:0] bits
);

  // Give the own tile to the end agent at the row ends
  for (genvar r = 0; r < 8; r++) begin : gen_row
    for (genvar c = 0; c < 8; c++) begin : gen_column
      localparam bit ROW_END_WEST = c == 0;
      localparam bit ROW_END_EAST = c == 7;

      assign bits[0][8 * r + c] = own_column[c] & own_row[r];
      assign bits[1][8 * r + c] = own_column[c] & north_rows[r];
      assign bits[2][8 * r + c] = own_column[c] & south_rows[r];
      assign bits[3][8 * r + c] = west_columns[c] | (ROW_END_WEST & own_column[c] & own_row[r]);
      assign bits[4][8 * r + c] = east_columns[c] | (ROW_END_EAST & own_column[c] & own_row[r]);
    end
  end

endmodule
