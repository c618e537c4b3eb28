// Destination bits of each branch
module branch_bits (
  input  logic [7:0]       own_column,
  input  logic [7:0]       own_row,
  input  logic [7:0]       west_columns,
  input  logic [7:0]       east_columns,
  input  logic [7:0]       north_rows,
  input  logic [7:0]       south_rows,
  output logic [4:0][79:0] bits
);

  // Split the tile bits by quadrant
  for (genvar r = 0; r < 8; r++) begin : gen_row
    for (genvar c = 0; c < 8; c++) begin : gen_column
      assign bits[0][8 * r + c] = own_column[c] & own_row[r];
      assign bits[1][8 * r + c] = own_column[c] & north_rows[r];
      assign bits[2][8 * r + c] = own_column[c] & south_rows[r];
      assign bits[3][8 * r + c] = west_columns[c];
      assign bits[4][8 * r + c] = east_columns[c];
    end
  end

  // Pass agent bits onward, turning them along column 0 or 7 to their row
  for (genvar r = 0; r < 8; r++) begin : gen_agent
    assign bits[0][64 + r] = 1'b0;
    assign bits[0][72 + r] = 1'b0;
    assign bits[1][64 + r] = own_column[0] & north_rows[r];
    assign bits[1][72 + r] = own_column[7] & north_rows[r];
    assign bits[2][64 + r] = own_column[0] & south_rows[r];
    assign bits[2][72 + r] = own_column[7] & south_rows[r];
    assign bits[3][64 + r] = ~own_column[0] | own_row[r];
    assign bits[3][72 + r] = 1'b0;
    assign bits[4][64 + r] = 1'b0;
    assign bits[4][72 + r] = ~own_column[7] | own_row[r];
  end

endmodule
