// VC allocator
module vc_allocator (
  input  logic [4:0]      valid,
  input  logic [4:0][4:0] mask,
  input  logic [4:0]      upper_class,
  input  logic [4:0][4:0] ranked_above,
  output logic [4:0]      granted,
  output logic [4:0][1:0] allocate
);

  // Every output gives a VC of a class to its top-ranked requesting input in that
  // class, so a head is allocated on all its branches when no input ranked above
  // it requests any of them in the same class, and on none otherwise
  for (genvar i = 0; i < 5; i++) begin : gen_packet
    logic [4:0] conflict;

    for (genvar j = 0; j < 5; j++) begin : gen_other
      assign conflict[j] = valid[j] & (upper_class[j] == upper_class[i]) & |(mask[i] & mask[j]);
    end

    assign granted[i] = valid[i] & ~|(conflict & ranked_above[i]);
  end

  // Take the chosen VC on every granted branch
  for (genvar b = 0; b < 5; b++) begin : gen_take
    for (genvar c = 0; c < 2; c++) begin : gen_class
      logic [4:0] taker;

      for (genvar i = 0; i < 5; i++) begin : gen_input
        assign taker[i] = granted[i] & mask[i][b] & (upper_class[i] == 1'(c));
      end

      assign allocate[b][c] = |taker;
    end
  end

endmodule
