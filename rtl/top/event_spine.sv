// Event spine
module event_spine (
  input  logic            clk,
  input  logic [7:0]      reset_n,
  input  logic [7:0][4:0] router_event_flit,
  input  logic [7:0][4:0] router_event_stall,
  output logic [7:0][4:0] event_flit,
  output logic [7:0][4:0] event_stall
);

  // Carry router k's events westward through k + 1 stages, stage j sitting at pitch j
  for (genvar k = 0; k < 8; k++) begin : gen_router
    logic [k:0][9:0] stage;

    always_ff @(posedge clk) begin
      for (int j = 0; j <= k; j++) begin
        if (!reset_n[j]) begin
          stage[j] <= '0;
        end else if (j == k) begin
          stage[j] <= {router_event_stall[k], router_event_flit[k]};
        end else begin
          stage[j] <= stage[j+1];
        end
      end
    end

    assign event_flit[k] = stage[0][4:0];
    assign event_stall[k] = stage[0][9:5];
  end

endmodule
