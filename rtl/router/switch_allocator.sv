// Switch allocator and fork
module switch_allocator (
  input  logic [4:0]      offered,
  input  logic [4:0][4:0] request,
  input  logic [4:0]      out_enable,
  input  logic [4:0][4:0] ranked_above,
  output logic [4:0]      moved,
  output logic [4:0][4:0] select
);

  // Every output grants its top-ranked requesting input. A flit therefore moves
  // exactly when no input ranked above it requests any output that it needs,
  // which is decided here without forming the grants. A request formed before
  // its output's enable was cleared is held back here, so the enable acts from
  // the cycle after the configuration register captures it.
  for (genvar i = 0; i < 5; i++) begin : gen_fork
    logic [4:0] conflict;
    logic       disabled;

    for (genvar j = 0; j < 5; j++) begin : gen_other
      assign conflict[j] = |(request[i] & request[j]);
    end

    assign disabled = |(request[i] & ~out_enable);
    assign moved[i] = offered[i] & ~disabled & ~|(conflict & ranked_above[i]);
  end

  // Drive each output from the input that moves through it
  for (genvar b = 0; b < 5; b++) begin : gen_select
    for (genvar i = 0; i < 5; i++) begin : gen_input
      assign select[b][i] = moved[i] & request[i][b];
    end
  end

endmodule
