// Shared priority order
module priority_order (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4:0]      pending,
  input  logic [4:0]      served,
  output logic [4:0][4:0] ranked_above
);

  logic [4:0] first;
  logic       rotate;

  // Rotate when the top-ranked input is served or has nothing pending
  assign rotate = |(first & served) | ~|(first & pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 5'b00001;
    end else if (rotate) begin
      first <= {first[3:0], first[4]};
    end
  end

  // Expand the order, so that ranked_above[i][j] is set when input j ranks above input i
  for (genvar i = 0; i < 5; i++) begin : gen_input
    for (genvar j = 0; j < 5; j++) begin : gen_other
      logic [4:0] starts;

      for (genvar s = 0; s < 5; s++) begin : gen_start
        localparam bit ABOVE = (j - s + 5) % 5 < (i - s + 5) % 5;
        assign starts[s] = first[s] & ABOVE;
      end

      assign ranked_above[i][j] = |starts;
    end
  end

endmodule
