// Route compute
module route_compute (
  input  logic [7:0]  own_column,
  input  logic [7:0]  own_row,
  input  logic [7:0]  west_columns,
  input  logic [7:0]  east_columns,
  input  logic [7:0]  north_rows,
  input  logic [7:0]  south_rows,
  input  logic [63:0] bitmap,
  input  logic        west_flag,
  input  logic        east_flag,
  output logic [4:0]  branch_mask
);

  logic [7:0] column_any;
  logic [7:0] column_bits;
  logic       home;
  logic       west_end;
  logic       east_end;

  // Collapse the bitmap by column, and take the router's own column apart by row
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      column_any[c] = 1'b0;
      for (int r = 0; r < 8; r++) begin
        column_any[c] = column_any[c] | bitmap[8 * r + c];
      end
    end
    for (int r = 0; r < 8; r++) begin
      column_bits[r] = |(bitmap[8 * r +: 8] & own_column);
    end
  end

  // Find the router's own tile, which an end agent takes at the row ends
  assign home = |(column_bits & own_row);
  assign west_end = west_flag & own_column[0];
  assign east_end = east_flag & own_column[7];

  // Split the bitmap by quadrant
  assign branch_mask[0] = home & ~west_end & ~east_end;
  assign branch_mask[1] = |(column_bits & north_rows);
  assign branch_mask[2] = |(column_bits & south_rows);
  assign branch_mask[3] = |(column_any & west_columns) | (home & west_end);
  assign branch_mask[4] = |(column_any & east_columns) | (home & east_end);

endmodule
