// Row testbench signals
`timescale 1ns/1ps
interface noc_row_tb_if;
  import noc_row_tb_pkg::*;

  // Clocks, resets and straps
  real period_ns = 1.0;
  real copy_step_ns = 0.1;
  longint clk_falls = 0;
  longint pclk_falls = 0;
  longint pclk_rises = 0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic [2:0] row_id = 3'd3;
  longint cycle = 0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Links, indexed local0..7, north0..7, south0..7, west, east
  logic in_valid [LINK_SLOTS];
  logic [127:0] in_flit [LINK_SLOTS];
  logic [1:0] in_vc [LINK_SLOTS];
  logic in_head [LINK_SLOTS];
  logic in_tail [LINK_SLOTS];
  logic in_credit_valid [LINK_SLOTS];
  logic [1:0] in_credit_vc [LINK_SLOTS];
  logic out_valid [LINK_SLOTS];
  logic [127:0] out_flit [LINK_SLOTS];
  logic [1:0] out_vc [LINK_SLOTS];
  logic out_head [LINK_SLOTS];
  logic out_tail [LINK_SLOTS];
  logic out_credit_valid [LINK_SLOTS];
  logic [1:0] out_credit_vc [LINK_SLOTS];
endinterface
