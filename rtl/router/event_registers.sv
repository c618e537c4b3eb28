// Event registers
module event_registers (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] sent,
  input  logic [4:0] waiting,
  output logic [4:0] event_flit,
  output logic [4:0] event_stall
);

  // Count a stall where a head flit waits for an output that sends nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_flit <= '0;
      event_stall <= '0;
    end else begin
      event_flit <= sent;
      event_stall <= waiting & ~sent;
    end
  end

endmodule
