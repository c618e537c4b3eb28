// Route compute
module route_compute (
  input  logic [7:0]  own_column,
  input  logic [7:0]  own_row,
  input  logic [7:0]  west_columns,
  input  logic [7:0]  east_columns,
  input  logic [7:0]  north_rows,
  input  logic [7:0]  south_rows,
  input  logic [63:0] bitmap,
  input  logic [7:0]  west_agents,
  input  logic [7:0]  east_agents,
  output logic [4:0]  branch_mask
);

  logic [7:0] column_any;
  logic [7:0] column_bits;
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

  // Place the edge agents in columns -1 and 8, reached along column 0 or 7
  assign west_end = own_column[0];
  assign east_end = own_column[7];

  // Split the destinations by quadrant
  assign branch_mask[0] = |(column_bits & own_row);
  assign branch_mask[1] = |(column_bits & north_rows)
                        | (west_end & |(west_agents & north_rows))
                        | (east_end & |(east_agents & north_rows));
  assign branch_mask[2] = |(column_bits & south_rows)
                        | (west_end & |(west_agents & south_rows))
                        | (east_end & |(east_agents & south_rows));
  assign branch_mask[3] = |(column_any & west_columns)
                        | (~west_end & |west_agents)
                        | (west_end & |(west_agents & own_row));
  assign branch_mask[4] = |(column_any & east_columns)
                        | (~east_end & |east_agents)
                        | (east_end & |(east_agents & own_row));

endmodule
