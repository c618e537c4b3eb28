// Cyclic priority pick
module priority_pick #(
  parameter int WIDTH = 5
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] grant
);

  // Positions ranked above position i when position s ranks first
  function automatic logic [WIDTH-1:0] ranked_above(int s, int i);
    logic [WIDTH-1:0] mask;
    for (int k = 0; k < WIDTH; k++) begin
      mask[k] = (k - s + WIDTH) % WIDTH < (i - s + WIDTH) % WIDTH;
    end
    return mask;
  endfunction

  // Grant a request when no request ranks above it
  for (genvar i = 0; i < WIDTH; i++) begin : gen_position
    logic [WIDTH-1:0] clear;

    for (genvar s = 0; s < WIDTH; s++) begin : gen_start
      assign clear[s] = ~|(request & ranked_above(s, i));
    end

    assign grant[i] = request[i] & |(first & clear);
  end

endmodule
