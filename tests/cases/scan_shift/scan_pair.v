// Scan test netlist with two chains
module scan_pair (clk, pclk, rst_n, scan_en, test_mode, data_in, scan_in, scan_out, data_out);
  input clk;
  input pclk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output [1:0] data_out;
  wire gated_clk;
  wire chain0_stage0;
  wire chain0_stage1;
  wire chain0_stage2;
  wire chain0_lockup;
  wire chain0_stage3;
  wire chain0_stage4;
  wire chain0_end;
  wire chain1_in;
  wire chain1_stage0;
  wire chain1_stage0_n;
  wire chain1_stage1;
  wire chain1_stage2;
  wire chain1_stage3;
  wire chain1_end;

  // Chain 0: three clk flops, a lockup latch, two pclk flops and a lockup latch
  SDFHx1_ASAP7_75t_L chain0_reg0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_stage0));
  SDFHx1_ASAP7_75t_L chain0_reg1 (.CLK(clk), .D(chain0_stage0), .SE(scan_en), .SI(chain0_stage0), .QN(chain0_stage1));
  SDFHx1_ASAP7_75t_L chain0_reg2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_stage1), .QN(chain0_stage2));
  DLLx1_ASAP7_75t_L chain0_lockup0 (.CLK(clk), .D(chain0_stage2), .Q(chain0_lockup));
  SDFHx1_ASAP7_75t_L chain0_reg3 (.CLK(pclk), .D(data_in[1]), .SE(scan_en), .SI(chain0_lockup), .QN(chain0_stage3));
  SDFHx1_ASAP7_75t_L chain0_reg4 (.CLK(pclk), .D(chain0_stage3), .SE(scan_en), .SI(chain0_stage3), .QN(chain0_stage4));
  DLLx1_ASAP7_75t_L chain0_lockup1 (.CLK(pclk), .D(chain0_stage4), .Q(chain0_end));
  AND2x2_ASAP7_75t_L chain0_out (.A(chain0_end), .B(scan_en), .Y(scan_out[0]));

  // Chain 1: four flops behind a clock gate, with an inverter inside the chain
  ICGx1_ASAP7_75t_L chain1_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL chain1_buffer (.A(scan_in[1]), .Y(chain1_in));
  SDFHx1_ASAP7_75t_L chain1_reg0 (.CLK(gated_clk), .D(data_in[0]), .SE(scan_en), .SI(chain1_in), .QN(chain1_stage0));
  INVx1_ASAP7_75t_L chain1_invert (.A(chain1_stage0), .Y(chain1_stage0_n));
  SDFHx1_ASAP7_75t_L chain1_reg1 (.CLK(gated_clk), .D(data_in[1]), .SE(scan_en), .SI(chain1_stage0_n), .QN(chain1_stage1));
  SDFHx1_ASAP7_75t_SL chain1_reg2 (.CLK(gated_clk), .D(chain1_stage1), .SE(scan_en), .SI(chain1_stage1), .QN(chain1_stage2));
  SDFHx1_ASAP7_75t_L chain1_reg3 (.CLK(gated_clk), .D(chain1_stage2), .SE(scan_en), .SI(chain1_stage2), .QN(chain1_stage3));
  DLLx1_ASAP7_75t_L chain1_lockup (.CLK(clk), .D(chain1_stage3), .Q(chain1_end));
  AND2x2_ASAP7_75t_L chain1_out (.A(chain1_end), .B(scan_en), .Y(scan_out[1]));

  assign data_out = {chain1_stage3, chain0_stage4};
endmodule
