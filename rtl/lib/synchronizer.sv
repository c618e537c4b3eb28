// Two-flop synchronizer
module synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;

  // Sample without a reset, so the output always shows the real source level
  always_ff @(posedge clk) begin
    stage_first <= data_in;
    data_out <= stage_first;
  end

endmodule
