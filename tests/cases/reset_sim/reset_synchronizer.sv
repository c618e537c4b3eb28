// Reset synchronizer with its second stage left out of the reset
module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_last;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // Bypass in test mode, so the reset pin drives the domain directly
  assign reset_out_n = test_mode ? reset_in_n : stage_last;

endmodule
