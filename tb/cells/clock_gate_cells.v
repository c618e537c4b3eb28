// Clock gate cell models
`timescale 1ns/1ps

// Model the kit's latch-based clock gates, which a Liberty read leaves without a function.
// The enable latch is open while CLK is low, so GCLK passes the whole high phase.
`define CLOCK_GATE_CELL(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latch; \
  always @(CLK or ENA or SE) if (!CLK) enable_latch <= ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_R)
