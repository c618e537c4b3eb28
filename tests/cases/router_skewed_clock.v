// Router stand-in that check_skew must reject: the north port registers take clk through six more buffers than
// the others, about 100 ps late at SS. Every port group of the router's constraints is present.
module router (
  clk, rst_n, cfg, coord_x, coord_y, scan_en, test_mode, scan_in, scan_out, event_flit, event_stall,
  local_in_valid, local_out_valid, north_in_valid, north_out_valid, south_in_valid, south_out_valid,
  west_in_valid, west_out_valid, east_in_valid, east_out_valid
);
  input clk;
  input rst_n;
  input [0:0] cfg;
  input [0:0] coord_x;
  input [0:0] coord_y;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output [0:0] event_flit;
  output [0:0] event_stall;
  input local_in_valid;
  output local_out_valid;
  input north_in_valid;
  output north_out_valid;
  input south_in_valid;
  output south_out_valid;
  input west_in_valid;
  output west_out_valid;
  input east_in_valid;
  output east_out_valid;

  wire clk_root;
  wire clk_late_1;
  wire clk_late_2;
  wire clk_late_3;
  wire clk_late_4;
  wire clk_late_5;
  wire clk_late_6;

  BUFx2_ASAP7_75t_L clock_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_L clock_late_1 (.A(clk_root), .Y(clk_late_1));
  BUFx2_ASAP7_75t_L clock_late_2 (.A(clk_late_1), .Y(clk_late_2));
  BUFx2_ASAP7_75t_L clock_late_3 (.A(clk_late_2), .Y(clk_late_3));
  BUFx2_ASAP7_75t_L clock_late_4 (.A(clk_late_3), .Y(clk_late_4));
  BUFx2_ASAP7_75t_L clock_late_5 (.A(clk_late_4), .Y(clk_late_5));
  BUFx2_ASAP7_75t_L clock_late_6 (.A(clk_late_5), .Y(clk_late_6));

  DFFHQNx1_ASAP7_75t_L local_register (.CLK(clk_root), .D(local_in_valid), .QN(local_out_valid));
  DFFHQNx1_ASAP7_75t_L north_register (.CLK(clk_late_6), .D(north_in_valid), .QN(north_out_valid));
  DFFHQNx1_ASAP7_75t_L south_register (.CLK(clk_root), .D(south_in_valid), .QN(south_out_valid));
  DFFHQNx1_ASAP7_75t_L west_register (.CLK(clk_root), .D(west_in_valid), .QN(west_out_valid));
  DFFHQNx1_ASAP7_75t_L east_register (.CLK(clk_root), .D(east_in_valid), .QN(east_out_valid));
  DFFHQNx1_ASAP7_75t_L cfg_register (.CLK(clk_root), .D(cfg[0]), .QN(event_flit[0]));
  DFFHQNx1_ASAP7_75t_L coord_register (.CLK(clk_root), .D(coord_x[0]), .QN(event_stall[0]));
  DFFHQNx1_ASAP7_75t_L strap_register (.CLK(clk_root), .D(coord_y[0]), .QN());
  DFFHQNx1_ASAP7_75t_L reset_register (.CLK(clk_root), .D(rst_n), .QN());
  DFFHQNx1_ASAP7_75t_L scan_register (.CLK(clk_root), .D(scan_in[0]), .QN(scan_out[0]));
endmodule
