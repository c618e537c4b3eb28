// Event counter
module event_counter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        event_in,
  input  logic        load,
  input  logic [31:0] load_value,
  output logic [31:0] count
);

  logic gated_clk;

  // Clock the counter only on an event, a write or reset
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (event_in | load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Let a load win over an event in the same cycle
  always_ff @(posedge gated_clk) begin
    if (load) begin
      count <= load_value;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
