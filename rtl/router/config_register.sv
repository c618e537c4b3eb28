// Configuration and strap registers
module config_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg,
  input  logic [2:0]  coord_x,
  input  logic [2:0]  coord_y,
  output logic [4:0]  out_enable,
  output logic [7:0]  own_column,
  output logic [7:0]  own_row,
  output logic [7:0]  west_columns,
  output logic [7:0]  east_columns,
  output logic [7:0]  north_rows,
  output logic [7:0]  south_rows
);

  // Register the output enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_enable <= 5'b11111;
    end else begin
      out_enable <= cfg[4:0];
    end
  end

  // Decode the straps into registers, so that route compute and the crossbar
  // start from flops and see no strap pin
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      own_column[k] <= 3'(k) == coord_x;
      own_row[k] <= 3'(k) == coord_y;
      west_columns[k] <= 3'(k) < coord_x;
      east_columns[k] <= 3'(k) > coord_x;
      north_rows[k] <= 3'(k) < coord_y;
      south_rows[k] <= 3'(k) > coord_y;
    end
  end

endmodule
