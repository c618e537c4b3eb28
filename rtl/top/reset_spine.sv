// Core reset spine
module reset_spine (
  input  logic       clk,
  input  logic       reset_in_n,
  input  logic       test_mode,
  output logic [7:0] router_reset_n,
  output logic       top_reset_n
);

  // Stage j of router k's path sits at pitch j. Stages up to pitch k are the shared trunk, so
  // router k adds 7 - k stages of its own and every router sees the same depth of eight.
  // Every stage at one depth has the same function, so all stages carry keep to stay
  // separate flops at their own pitches through synthesis.
  wire [7:0][7:0] path;
  (* keep *) logic [7:0] trunk;
  (* keep *) logic [6:0] top_delay;

  // Run the trunk eastward, one stage per router pitch
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      trunk <= '0;
    end else begin
      trunk <= {trunk[6:0], 1'b1};
    end
  end

  // Pad each router's path to the full depth
  for (genvar k = 0; k < 8; k++) begin : gen_router
    for (genvar j = 0; j < 8; j++) begin : gen_stage
      if (j <= k) begin : gen_trunk
        assign path[k][j] = trunk[j];
      end else begin : gen_local
        (* keep *) logic stage;

        always_ff @(posedge clk or negedge reset_in_n) begin
          if (!reset_in_n) begin
            stage <= 1'b0;
          end else begin
            stage <= path[k][j-1];
          end
        end

        assign path[k][j] = stage;
      end
    end

    // Bypass in test mode, so the reset pin reaches the router directly
    assign router_reset_n[k] = test_mode ? reset_in_n : path[k][7];
  end

  // Match the depth for the row logic at the west end
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      top_delay <= '0;
    end else begin
      top_delay <= {top_delay[5:0], trunk[0]};
    end
  end

  assign top_reset_n = test_mode ? reset_in_n : top_delay[6];

endmodule
