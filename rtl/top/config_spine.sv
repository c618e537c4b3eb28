// Configuration spine
module config_spine (
  input  logic            clk,
  input  logic [7:0]      reset_n,
  input  logic            scan_en,
  input  logic [31:0]     cfg_in,
  input  logic            cfg_update,
  output logic [7:0][31:0] cfg_out
);

  localparam logic [31:0] CFG_RESET = 32'h0000_001f;

  logic [6:0] update;

  // Pass the value eastward, one stage per router pitch
  for (genvar k = 0; k < 8; k++) begin : gen_stage
    logic        update_in;
    logic [31:0] cfg_stage_in;
    logic [31:0] cfg_stage;
    logic        gated_clk;

    if (k == 0) begin : gen_head
      assign update_in = cfg_update;
      assign cfg_stage_in = cfg_in;
    end else begin : gen_body
      assign update_in = update[k-1];
      assign cfg_stage_in = cfg_out[k-1];
    end

    // Mark the cycle in which the next stage loads
    if (k < 7) begin : gen_update
      logic update_stage;

      always_ff @(posedge clk) begin
        if (!reset_n[k]) begin
          update_stage <= 1'b0;
        end else begin
          update_stage <= update_in;
        end
      end

      assign update[k] = update_stage;
    end

    // Clock the stage only when a new value arrives or in reset
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (update_in | !reset_n[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n[k]) begin
        cfg_stage <= CFG_RESET;
      end else begin
        cfg_stage <= cfg_stage_in;
      end
    end

    assign cfg_out[k] = cfg_stage;
  end

endmodule
