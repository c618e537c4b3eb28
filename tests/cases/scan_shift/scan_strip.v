// Scan test netlist of a strip of two blocks
module router (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire east0;
  wire east1;
  wire west0;
  wire west1;
  wire west2;
  wire east_end;
  wire west_end;

  // Eastbound chain 0: two flops and a lockup latch
  SDFHx1_ASAP7_75t_L east_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(east0));
  SDFHx1_ASAP7_75t_L east_reg1 (.CLK(clk), .D(east0), .SE(scan_en), .SI(east0), .QN(east1));
  DLLx1_ASAP7_75t_L east_lockup (.CLK(clk), .D(east1), .Q(east_end));
  AND2x2_ASAP7_75t_L east_out (.A(east_end), .B(scan_en), .Y(scan_out[0]));

  // Westbound chain 1: three flops and a lockup latch
  SDFHx1_ASAP7_75t_L west_reg0 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .QN(west0));
  SDFHx1_ASAP7_75t_L west_reg1 (.CLK(clk), .D(west0), .SE(scan_en), .SI(west0), .QN(west1));
  SDFHx1_ASAP7_75t_L west_reg2 (.CLK(clk), .D(west1), .SE(scan_en), .SI(west1), .QN(west2));
  DLLx1_ASAP7_75t_L west_lockup (.CLK(clk), .D(west2), .Q(west_end));
  AND2x2_ASAP7_75t_L west_out (.A(west_end), .B(scan_en), .Y(scan_out[1]));
endmodule

module scan_strip (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire east_link;
  wire turn;
  wire west_link;
  wire top0;
  wire top1;
  wire top_end;

  // Chain 0 runs east through both blocks and turns back west
  router \gen_router[0].u_router  (.clk(clk), .scan_en(scan_en), .scan_in({west_link, scan_in[0]}),
                                   .scan_out({scan_out[0], east_link}));
  router \gen_router[1].u_router  (.clk(clk), .scan_en(scan_en), .scan_in({turn, east_link}),
                                   .scan_out({west_link, turn}));

  // Chain 1 holds two flops of the top
  SDFHx1_ASAP7_75t_L top_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(top0));
  SDFHx1_ASAP7_75t_L top_reg1 (.CLK(clk), .D(top0), .SE(scan_en), .SI(top0), .QN(top1));
  DLLx1_ASAP7_75t_L top_lockup (.CLK(clk), .D(top1), .Q(top_end));
  AND2x2_ASAP7_75t_L top_out (.A(top_end), .B(scan_en), .Y(scan_out[1]));
endmodule
