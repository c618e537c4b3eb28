// Crossbar with head destination rewrite
module crossbar (
  input  logic [7:0]        own_column,
  input  logic [7:0]        own_row,
  input  logic [7:0]        west_columns,
  input  logic [7:0]        east_columns,
  input  logic [7:0]        north_rows,
  input  logic [7:0]        south_rows,
  input  logic [4:0][127:0] read_data,
  input  logic [4:0][4:0]   select,
  input  logic [4:0]        head,
  output logic [4:0][127:0] flit
);

  logic [4:0][79:0] bits;

  branch_bits u_bits (
    .own_column   (own_column),
    .own_row      (own_row),
    .west_columns (west_columns),
    .east_columns (east_columns),
    .north_rows   (north_rows),
    .south_rows   (south_rows),
    .bits         (bits)
  );

  for (genvar b = 0; b < 5; b++) begin : gen_output
    logic [127:0] routed;
    logic [79:0]  keep;

    // Pass the selected input's read data
    always_comb begin
      routed = '0;
      for (int i = 0; i < 5; i++) begin
        routed = routed | ({128{select[b][i]}} & read_data[i]);
      end
    end

    // Keep only this branch's destination bits in a head replica
    assign keep = bits[b] | {80{~head[b]}};
    assign flit[b] = {routed[127:80], routed[79:0] & keep};
  end

endmodule
