// Row block top
module noc_row (
  // Clocks, resets and strap
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [2:0]   row_id,
  // Local tile links
  input  logic         local0_in_valid,
  input  logic [127:0] local0_in_flit,
  input  logic [1:0]   local0_in_vc,
  input  logic         local0_in_head,
  input  logic         local0_in_tail,
  output logic         local0_in_credit_valid,
  output logic [1:0]   local0_in_credit_vc,
  output logic         local0_out_valid,
  output logic [127:0] local0_out_flit,
  output logic [1:0]   local0_out_vc,
  output logic         local0_out_head,
  output logic         local0_out_tail,
  input  logic         local0_out_credit_valid,
  input  logic [1:0]   local0_out_credit_vc,
  input  logic         local1_in_valid,
  input  logic [127:0] local1_in_flit,
  input  logic [1:0]   local1_in_vc,
  input  logic         local1_in_head,
  input  logic         local1_in_tail,
  output logic         local1_in_credit_valid,
  output logic [1:0]   local1_in_credit_vc,
  output logic         local1_out_valid,
  output logic [127:0] local1_out_flit,
  output logic [1:0]   local1_out_vc,
  output logic         local1_out_head,
  output logic         local1_out_tail,
  input  logic         local1_out_credit_valid,
  input  logic [1:0]   local1_out_credit_vc,
  input  logic         local2_in_valid,
  input  logic [127:0] local2_in_flit,
  input  logic [1:0]   local2_in_vc,
  input  logic         local2_in_head,
  input  logic         local2_in_tail,
  output logic         local2_in_credit_valid,
  output logic [1:0]   local2_in_credit_vc,
  output logic         local2_out_valid,
  output logic [127:0] local2_out_flit,
  output logic [1:0]   local2_out_vc,
  output logic         local2_out_head,
  output logic         local2_out_tail,
  input  logic         local2_out_credit_valid,
  input  logic [1:0]   local2_out_credit_vc,
  input  logic         local3_in_valid,
  input  logic [127:0] local3_in_flit,
  input  logic [1:0]   local3_in_vc,
  input  logic         local3_in_head,
  input  logic         local3_in_tail,
  output logic         local3_in_credit_valid,
  output logic [1:0]   local3_in_credit_vc,
  output logic         local3_out_valid,
  output logic [127:0] local3_out_flit,
  output logic [1:0]   local3_out_vc,
  output logic         local3_out_head,
  output logic         local3_out_tail,
  input  logic         local3_out_credit_valid,
  input  logic [1:0]   local3_out_credit_vc,
  input  logic         local4_in_valid,
  input  logic [127:0] local4_in_flit,
  input  logic [1:0]   local4_in_vc,
  input  logic         local4_in_head,
  input  logic         local4_in_tail,
  output logic         local4_in_credit_valid,
  output logic [1:0]   local4_in_credit_vc,
  output logic         local4_out_valid,
  output logic [127:0] local4_out_flit,
  output logic [1:0]   local4_out_vc,
  output logic         local4_out_head,
  output logic         local4_out_tail,
  input  logic         local4_out_credit_valid,
  input  logic [1:0]   local4_out_credit_vc,
  input  logic         local5_in_valid,
  input  logic [127:0] local5_in_flit,
  input  logic [1:0]   local5_in_vc,
  input  logic         local5_in_head,
  input  logic         local5_in_tail,
  output logic         local5_in_credit_valid,
  output logic [1:0]   local5_in_credit_vc,
  output logic         local5_out_valid,
  output logic [127:0] local5_out_flit,
  output logic [1:0]   local5_out_vc,
  output logic         local5_out_head,
  output logic         local5_out_tail,
  input  logic         local5_out_credit_valid,
  input  logic [1:0]   local5_out_credit_vc,
  input  logic         local6_in_valid,
  input  logic [127:0] local6_in_flit,
  input  logic [1:0]   local6_in_vc,
  input  logic         local6_in_head,
  input  logic         local6_in_tail,
  output logic         local6_in_credit_valid,
  output logic [1:0]   local6_in_credit_vc,
  output logic         local6_out_valid,
  output logic [127:0] local6_out_flit,
  output logic [1:0]   local6_out_vc,
  output logic         local6_out_head,
  output logic         local6_out_tail,
  input  logic         local6_out_credit_valid,
  input  logic [1:0]   local6_out_credit_vc,
  input  logic         local7_in_valid,
  input  logic [127:0] local7_in_flit,
  input  logic [1:0]   local7_in_vc,
  input  logic         local7_in_head,
  input  logic         local7_in_tail,
  output logic         local7_in_credit_valid,
  output logic [1:0]   local7_in_credit_vc,
  output logic         local7_out_valid,
  output logic [127:0] local7_out_flit,
  output logic [1:0]   local7_out_vc,
  output logic         local7_out_head,
  output logic         local7_out_tail,
  input  logic         local7_out_credit_valid,
  input  logic [1:0]   local7_out_credit_vc,
  // North mesh links
  input  logic         north0_in_valid,
  input  logic [127:0] north0_in_flit,
  input  logic [1:0]   north0_in_vc,
  input  logic         north0_in_head,
  input  logic         north0_in_tail,
  output logic         north0_in_credit_valid,
  output logic [1:0]   north0_in_credit_vc,
  output logic         north0_out_valid,
  output logic [127:0] north0_out_flit,
  output logic [1:0]   north0_out_vc,
  output logic         north0_out_head,
  output logic         north0_out_tail,
  input  logic         north0_out_credit_valid,
  input  logic [1:0]   north0_out_credit_vc,
  input  logic         north1_in_valid,
  input  logic [127:0] north1_in_flit,
  input  logic [1:0]   north1_in_vc,
  input  logic         north1_in_head,
  input  logic         north1_in_tail,
  output logic         north1_in_credit_valid,
  output logic [1:0]   north1_in_credit_vc,
  output logic         north1_out_valid,
  output logic [127:0] north1_out_flit,
  output logic [1:0]   north1_out_vc,
  output logic         north1_out_head,
  output logic         north1_out_tail,
  input  logic         north1_out_credit_valid,
  input  logic [1:0]   north1_out_credit_vc,
  input  logic         north2_in_valid,
  input  logic [127:0] north2_in_flit,
  input  logic [1:0]   north2_in_vc,
  input  logic         north2_in_head,
  input  logic         north2_in_tail,
  output logic         north2_in_credit_valid,
  output logic [1:0]   north2_in_credit_vc,
  output logic         north2_out_valid,
  output logic [127:0] north2_out_flit,
  output logic [1:0]   north2_out_vc,
  output logic         north2_out_head,
  output logic         north2_out_tail,
  input  logic         north2_out_credit_valid,
  input  logic [1:0]   north2_out_credit_vc,
  input  logic         north3_in_valid,
  input  logic [127:0] north3_in_flit,
  input  logic [1:0]   north3_in_vc,
  input  logic         north3_in_head,
  input  logic         north3_in_tail,
  output logic         north3_in_credit_valid,
  output logic [1:0]   north3_in_credit_vc,
  output logic         north3_out_valid,
  output logic [127:0] north3_out_flit,
  output logic [1:0]   north3_out_vc,
  output logic         north3_out_head,
  output logic         north3_out_tail,
  input  logic         north3_out_credit_valid,
  input  logic [1:0]   north3_out_credit_vc,
  input  logic         north4_in_valid,
  input  logic [127:0] north4_in_flit,
  input  logic [1:0]   north4_in_vc,
  input  logic         north4_in_head,
  input  logic         north4_in_tail,
  output logic         north4_in_credit_valid,
  output logic [1:0]   north4_in_credit_vc,
  output logic         north4_out_valid,
  output logic [127:0] north4_out_flit,
  output logic [1:0]   north4_out_vc,
  output logic         north4_out_head,
  output logic         north4_out_tail,
  input  logic         north4_out_credit_valid,
  input  logic [1:0]   north4_out_credit_vc,
  input  logic         north5_in_valid,
  input  logic [127:0] north5_in_flit,
  input  logic [1:0]   north5_in_vc,
  input  logic         north5_in_head,
  input  logic         north5_in_tail,
  output logic         north5_in_credit_valid,
  output logic [1:0]   north5_in_credit_vc,
  output logic         north5_out_valid,
  output logic [127:0] north5_out_flit,
  output logic [1:0]   north5_out_vc,
  output logic         north5_out_head,
  output logic         north5_out_tail,
  input  logic         north5_out_credit_valid,
  input  logic [1:0]   north5_out_credit_vc,
  input  logic         north6_in_valid,
  input  logic [127:0] north6_in_flit,
  input  logic [1:0]   north6_in_vc,
  input  logic         north6_in_head,
  input  logic         north6_in_tail,
  output logic         north6_in_credit_valid,
  output logic [1:0]   north6_in_credit_vc,
  output logic         north6_out_valid,
  output logic [127:0] north6_out_flit,
  output logic [1:0]   north6_out_vc,
  output logic         north6_out_head,
  output logic         north6_out_tail,
  input  logic         north6_out_credit_valid,
  input  logic [1:0]   north6_out_credit_vc,
  input  logic         north7_in_valid,
  input  logic [127:0] north7_in_flit,
  input  logic [1:0]   north7_in_vc,
  input  logic         north7_in_head,
  input  logic         north7_in_tail,
  output logic         north7_in_credit_valid,
  output logic [1:0]   north7_in_credit_vc,
  output logic         north7_out_valid,
  output logic [127:0] north7_out_flit,
  output logic [1:0]   north7_out_vc,
  output logic         north7_out_head,
  output logic         north7_out_tail,
  input  logic         north7_out_credit_valid,
  input  logic [1:0]   north7_out_credit_vc,
  // South mesh links
  input  logic         south0_in_valid,
  input  logic [127:0] south0_in_flit,
  input  logic [1:0]   south0_in_vc,
  input  logic         south0_in_head,
  input  logic         south0_in_tail,
  output logic         south0_in_credit_valid,
  output logic [1:0]   south0_in_credit_vc,
  output logic         south0_out_valid,
  output logic [127:0] south0_out_flit,
  output logic [1:0]   south0_out_vc,
  output logic         south0_out_head,
  output logic         south0_out_tail,
  input  logic         south0_out_credit_valid,
  input  logic [1:0]   south0_out_credit_vc,
  input  logic         south1_in_valid,
  input  logic [127:0] south1_in_flit,
  input  logic [1:0]   south1_in_vc,
  input  logic         south1_in_head,
  input  logic         south1_in_tail,
  output logic         south1_in_credit_valid,
  output logic [1:0]   south1_in_credit_vc,
  output logic         south1_out_valid,
  output logic [127:0] south1_out_flit,
  output logic [1:0]   south1_out_vc,
  output logic         south1_out_head,
  output logic         south1_out_tail,
  input  logic         south1_out_credit_valid,
  input  logic [1:0]   south1_out_credit_vc,
  input  logic         south2_in_valid,
  input  logic [127:0] south2_in_flit,
  input  logic [1:0]   south2_in_vc,
  input  logic         south2_in_head,
  input  logic         south2_in_tail,
  output logic         south2_in_credit_valid,
  output logic [1:0]   south2_in_credit_vc,
  output logic         south2_out_valid,
  output logic [127:0] south2_out_flit,
  output logic [1:0]   south2_out_vc,
  output logic         south2_out_head,
  output logic         south2_out_tail,
  input  logic         south2_out_credit_valid,
  input  logic [1:0]   south2_out_credit_vc,
  input  logic         south3_in_valid,
  input  logic [127:0] south3_in_flit,
  input  logic [1:0]   south3_in_vc,
  input  logic         south3_in_head,
  input  logic         south3_in_tail,
  output logic         south3_in_credit_valid,
  output logic [1:0]   south3_in_credit_vc,
  output logic         south3_out_valid,
  output logic [127:0] south3_out_flit,
  output logic [1:0]   south3_out_vc,
  output logic         south3_out_head,
  output logic         south3_out_tail,
  input  logic         south3_out_credit_valid,
  input  logic [1:0]   south3_out_credit_vc,
  input  logic         south4_in_valid,
  input  logic [127:0] south4_in_flit,
  input  logic [1:0]   south4_in_vc,
  input  logic         south4_in_head,
  input  logic         south4_in_tail,
  output logic         south4_in_credit_valid,
  output logic [1:0]   south4_in_credit_vc,
  output logic         south4_out_valid,
  output logic [127:0] south4_out_flit,
  output logic [1:0]   south4_out_vc,
  output logic         south4_out_head,
  output logic         south4_out_tail,
  input  logic         south4_out_credit_valid,
  input  logic [1:0]   south4_out_credit_vc,
  input  logic         south5_in_valid,
  input  logic [127:0] south5_in_flit,
  input  logic [1:0]   south5_in_vc,
  input  logic         south5_in_head,
  input  logic         south5_in_tail,
  output logic         south5_in_credit_valid,
  output logic [1:0]   south5_in_credit_vc,
  output logic         south5_out_valid,
  output logic [127:0] south5_out_flit,
  output logic [1:0]   south5_out_vc,
  output logic         south5_out_head,
  output logic         south5_out_tail,
  input  logic         south5_out_credit_valid,
  input  logic [1:0]   south5_out_credit_vc,
  input  logic         south6_in_valid,
  input  logic [127:0] south6_in_flit,
  input  logic [1:0]   south6_in_vc,
  input  logic         south6_in_head,
  input  logic         south6_in_tail,
  output logic         south6_in_credit_valid,
  output logic [1:0]   south6_in_credit_vc,
  output logic         south6_out_valid,
  output logic [127:0] south6_out_flit,
  output logic [1:0]   south6_out_vc,
  output logic         south6_out_head,
  output logic         south6_out_tail,
  input  logic         south6_out_credit_valid,
  input  logic [1:0]   south6_out_credit_vc,
  input  logic         south7_in_valid,
  input  logic [127:0] south7_in_flit,
  input  logic [1:0]   south7_in_vc,
  input  logic         south7_in_head,
  input  logic         south7_in_tail,
  output logic         south7_in_credit_valid,
  output logic [1:0]   south7_in_credit_vc,
  output logic         south7_out_valid,
  output logic [127:0] south7_out_flit,
  output logic [1:0]   south7_out_vc,
  output logic         south7_out_head,
  output logic         south7_out_tail,
  input  logic         south7_out_credit_valid,
  input  logic [1:0]   south7_out_credit_vc,
  // West end link
  input  logic         west_in_valid,
  input  logic [127:0] west_in_flit,
  input  logic [1:0]   west_in_vc,
  input  logic         west_in_head,
  input  logic         west_in_tail,
  output logic         west_in_credit_valid,
  output logic [1:0]   west_in_credit_vc,
  output logic         west_out_valid,
  output logic [127:0] west_out_flit,
  output logic [1:0]   west_out_vc,
  output logic         west_out_head,
  output logic         west_out_tail,
  input  logic         west_out_credit_valid,
  input  logic [1:0]   west_out_credit_vc,
  // East end link
  input  logic         east_in_valid,
  input  logic [127:0] east_in_flit,
  input  logic [1:0]   east_in_vc,
  input  logic         east_in_head,
  input  logic         east_in_tail,
  output logic         east_in_credit_valid,
  output logic [1:0]   east_in_credit_vc,
  output logic         east_out_valid,
  output logic [127:0] east_out_flit,
  output logic [1:0]   east_out_vc,
  output logic         east_out_head,
  output logic         east_out_tail,
  input  logic         east_out_credit_valid,
  input  logic [1:0]   east_out_credit_vc,
  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // Scan and test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Tile and mesh links by router
  logic [7:0]        local_in_valid;
  logic [7:0][127:0] local_in_flit;
  logic [7:0][1:0]   local_in_vc;
  logic [7:0]        local_in_head;
  logic [7:0]        local_in_tail;
  logic [7:0]        local_out_credit_valid;
  logic [7:0][1:0]   local_out_credit_vc;
  wire  [7:0]        local_in_credit_valid;
  wire  [7:0][1:0]   local_in_credit_vc;
  wire  [7:0]        local_out_valid;
  wire  [7:0][127:0] local_out_flit;
  wire  [7:0][1:0]   local_out_vc;
  wire  [7:0]        local_out_head;
  wire  [7:0]        local_out_tail;

  logic [7:0]        north_in_valid;
  logic [7:0][127:0] north_in_flit;
  logic [7:0][1:0]   north_in_vc;
  logic [7:0]        north_in_head;
  logic [7:0]        north_in_tail;
  logic [7:0]        north_out_credit_valid;
  logic [7:0][1:0]   north_out_credit_vc;
  wire  [7:0]        north_in_credit_valid;
  wire  [7:0][1:0]   north_in_credit_vc;
  wire  [7:0]        north_out_valid;
  wire  [7:0][127:0] north_out_flit;
  wire  [7:0][1:0]   north_out_vc;
  wire  [7:0]        north_out_head;
  wire  [7:0]        north_out_tail;

  logic [7:0]        south_in_valid;
  logic [7:0][127:0] south_in_flit;
  logic [7:0][1:0]   south_in_vc;
  logic [7:0]        south_in_head;
  logic [7:0]        south_in_tail;
  logic [7:0]        south_out_credit_valid;
  logic [7:0][1:0]   south_out_credit_vc;
  wire  [7:0]        south_in_credit_valid;
  wire  [7:0][1:0]   south_in_credit_vc;
  wire  [7:0]        south_out_valid;
  wire  [7:0][127:0] south_out_flit;
  wire  [7:0][1:0]   south_out_vc;
  wire  [7:0]        south_out_head;
  wire  [7:0]        south_out_tail;

  // Links along the row, indexed by the boundary west of router i
  wire  [8:0]        eastbound_valid;
  wire  [8:0][127:0] eastbound_flit;
  wire  [8:0][1:0]   eastbound_vc;
  wire  [8:0]        eastbound_head;
  wire  [8:0]        eastbound_tail;
  wire  [8:0]        eastbound_credit_valid;
  wire  [8:0][1:0]   eastbound_credit_vc;

  wire  [8:0]        westbound_valid;
  wire  [8:0][127:0] westbound_flit;
  wire  [8:0][1:0]   westbound_vc;
  wire  [8:0]        westbound_head;
  wire  [8:0]        westbound_tail;
  wire  [8:0]        westbound_credit_valid;
  wire  [8:0][1:0]   westbound_credit_vc;

  // Row logic
  logic                core_reset_n;
  logic                apb_reset_n;
  logic [7:0]          router_reset_n;
  logic                top_reset_n;
  logic                request;
  logic                apb_core_ready;
  logic [9:2]          request_address;
  logic                request_write;
  logic [31:0]         request_write_data;
  logic                acknowledge;
  logic [31:0]         read_data;
  logic                access_execute;
  logic [9:2]          access_address;
  logic                access_write;
  logic [31:0]         access_write_data;
  logic [31:0]         access_read_data;
  logic [31:0]         cfg;
  logic                cfg_update;
  logic [7:0][31:0]    router_cfg;
  wire  [7:0][4:0]     router_event_flit;
  wire  [7:0][4:0]     router_event_stall;
  logic [7:0][4:0]     event_flit;
  logic [7:0][4:0]     event_stall;
  wire  [7:0][7:0]     router_scan_in;
  wire  [7:0][7:0]     router_scan_out;

  // Gather the per-router ports
  assign local_in_valid = {local7_in_valid, local6_in_valid, local5_in_valid, local4_in_valid,
                           local3_in_valid, local2_in_valid, local1_in_valid, local0_in_valid};
  assign local_in_flit = {local7_in_flit, local6_in_flit, local5_in_flit, local4_in_flit,
                          local3_in_flit, local2_in_flit, local1_in_flit, local0_in_flit};
  assign local_in_vc = {local7_in_vc, local6_in_vc, local5_in_vc, local4_in_vc,
                        local3_in_vc, local2_in_vc, local1_in_vc, local0_in_vc};
  assign local_in_head = {local7_in_head, local6_in_head, local5_in_head, local4_in_head,
                          local3_in_head, local2_in_head, local1_in_head, local0_in_head};
  assign local_in_tail = {local7_in_tail, local6_in_tail, local5_in_tail, local4_in_tail,
                          local3_in_tail, local2_in_tail, local1_in_tail, local0_in_tail};
  assign local_out_credit_valid = {local7_out_credit_valid, local6_out_credit_valid, local5_out_credit_valid, local4_out_credit_valid,
                                   local3_out_credit_valid, local2_out_credit_valid, local1_out_credit_valid, local0_out_credit_valid};
  assign local_out_credit_vc = {local7_out_credit_vc, local6_out_credit_vc, local5_out_credit_vc, local4_out_credit_vc,
                                local3_out_credit_vc, local2_out_credit_vc, local1_out_credit_vc, local0_out_credit_vc};
  assign {local7_in_credit_valid, local6_in_credit_valid, local5_in_credit_valid, local4_in_credit_valid,
          local3_in_credit_valid, local2_in_credit_valid, local1_in_credit_valid, local0_in_credit_valid} = local_in_credit_valid;
  assign {local7_in_credit_vc, local6_in_credit_vc, local5_in_credit_vc, local4_in_credit_vc,
          local3_in_credit_vc, local2_in_credit_vc, local1_in_credit_vc, local0_in_credit_vc} = local_in_credit_vc;
  assign {local7_out_valid, local6_out_valid, local5_out_valid, local4_out_valid,
          local3_out_valid, local2_out_valid, local1_out_valid, local0_out_valid} = local_out_valid;
  assign {local7_out_flit, local6_out_flit, local5_out_flit, local4_out_flit,
          local3_out_flit, local2_out_flit, local1_out_flit, local0_out_flit} = local_out_flit;
  assign {local7_out_vc, local6_out_vc, local5_out_vc, local4_out_vc,
          local3_out_vc, local2_out_vc, local1_out_vc, local0_out_vc} = local_out_vc;
  assign {local7_out_head, local6_out_head, local5_out_head, local4_out_head,
          local3_out_head, local2_out_head, local1_out_head, local0_out_head} = local_out_head;
  assign {local7_out_tail, local6_out_tail, local5_out_tail, local4_out_tail,
          local3_out_tail, local2_out_tail, local1_out_tail, local0_out_tail} = local_out_tail;

  assign north_in_valid = {north7_in_valid, north6_in_valid, north5_in_valid, north4_in_valid,
                           north3_in_valid, north2_in_valid, north1_in_valid, north0_in_valid};
  assign north_in_flit = {north7_in_flit, north6_in_flit, north5_in_flit, north4_in_flit,
                          north3_in_flit, north2_in_flit, north1_in_flit, north0_in_flit};
  assign north_in_vc = {north7_in_vc, north6_in_vc, north5_in_vc, north4_in_vc,
                        north3_in_vc, north2_in_vc, north1_in_vc, north0_in_vc};
  assign north_in_head = {north7_in_head, north6_in_head, north5_in_head, north4_in_head,
                          north3_in_head, north2_in_head, north1_in_head, north0_in_head};
  assign north_in_tail = {north7_in_tail, north6_in_tail, north5_in_tail, north4_in_tail,
                          north3_in_tail, north2_in_tail, north1_in_tail, north0_in_tail};
  assign north_out_credit_valid = {north7_out_credit_valid, north6_out_credit_valid, north5_out_credit_valid, north4_out_credit_valid,
                                   north3_out_credit_valid, north2_out_credit_valid, north1_out_credit_valid, north0_out_credit_valid};
  assign north_out_credit_vc = {north7_out_credit_vc, north6_out_credit_vc, north5_out_credit_vc, north4_out_credit_vc,
                                north3_out_credit_vc, north2_out_credit_vc, north1_out_credit_vc, north0_out_credit_vc};
  assign {north7_in_credit_valid, north6_in_credit_valid, north5_in_credit_valid, north4_in_credit_valid,
          north3_in_credit_valid, north2_in_credit_valid, north1_in_credit_valid, north0_in_credit_valid} = north_in_credit_valid;
  assign {north7_in_credit_vc, north6_in_credit_vc, north5_in_credit_vc, north4_in_credit_vc,
          north3_in_credit_vc, north2_in_credit_vc, north1_in_credit_vc, north0_in_credit_vc} = north_in_credit_vc;
  assign {north7_out_valid, north6_out_valid, north5_out_valid, north4_out_valid,
          north3_out_valid, north2_out_valid, north1_out_valid, north0_out_valid} = north_out_valid;
  assign {north7_out_flit, north6_out_flit, north5_out_flit, north4_out_flit,
          north3_out_flit, north2_out_flit, north1_out_flit, north0_out_flit} = north_out_flit;
  assign {north7_out_vc, north6_out_vc, north5_out_vc, north4_out_vc,
          north3_out_vc, north2_out_vc, north1_out_vc, north0_out_vc} = north_out_vc;
  assign {north7_out_head, north6_out_head, north5_out_head, north4_out_head,
          north3_out_head, north2_out_head, north1_out_head, north0_out_head} = north_out_head;
  assign {north7_out_tail, north6_out_tail, north5_out_tail, north4_out_tail,
          north3_out_tail, north2_out_tail, north1_out_tail, north0_out_tail} = north_out_tail;

  assign south_in_valid = {south7_in_valid, south6_in_valid, south5_in_valid, south4_in_valid,
                           south3_in_valid, south2_in_valid, south1_in_valid, south0_in_valid};
  assign south_in_flit = {south7_in_flit, south6_in_flit, south5_in_flit, south4_in_flit,
                          south3_in_flit, south2_in_flit, south1_in_flit, south0_in_flit};
  assign south_in_vc = {south7_in_vc, south6_in_vc, south5_in_vc, south4_in_vc,
                        south3_in_vc, south2_in_vc, south1_in_vc, south0_in_vc};
  assign south_in_head = {south7_in_head, south6_in_head, south5_in_head, south4_in_head,
                          south3_in_head, south2_in_head, south1_in_head, south0_in_head};
  assign south_in_tail = {south7_in_tail, south6_in_tail, south5_in_tail, south4_in_tail,
                          south3_in_tail, south2_in_tail, south1_in_tail, south0_in_tail};
  assign south_out_credit_valid = {south7_out_credit_valid, south6_out_credit_valid, south5_out_credit_valid, south4_out_credit_valid,
                                   south3_out_credit_valid, south2_out_credit_valid, south1_out_credit_valid, south0_out_credit_valid};
  assign south_out_credit_vc = {south7_out_credit_vc, south6_out_credit_vc, south5_out_credit_vc, south4_out_credit_vc,
                                south3_out_credit_vc, south2_out_credit_vc, south1_out_credit_vc, south0_out_credit_vc};
  assign {south7_in_credit_valid, south6_in_credit_valid, south5_in_credit_valid, south4_in_credit_valid,
          south3_in_credit_valid, south2_in_credit_valid, south1_in_credit_valid, south0_in_credit_valid} = south_in_credit_valid;
  assign {south7_in_credit_vc, south6_in_credit_vc, south5_in_credit_vc, south4_in_credit_vc,
          south3_in_credit_vc, south2_in_credit_vc, south1_in_credit_vc, south0_in_credit_vc} = south_in_credit_vc;
  assign {south7_out_valid, south6_out_valid, south5_out_valid, south4_out_valid,
          south3_out_valid, south2_out_valid, south1_out_valid, south0_out_valid} = south_out_valid;
  assign {south7_out_flit, south6_out_flit, south5_out_flit, south4_out_flit,
          south3_out_flit, south2_out_flit, south1_out_flit, south0_out_flit} = south_out_flit;
  assign {south7_out_vc, south6_out_vc, south5_out_vc, south4_out_vc,
          south3_out_vc, south2_out_vc, south1_out_vc, south0_out_vc} = south_out_vc;
  assign {south7_out_head, south6_out_head, south5_out_head, south4_out_head,
          south3_out_head, south2_out_head, south1_out_head, south0_out_head} = south_out_head;
  assign {south7_out_tail, south6_out_tail, south5_out_tail, south4_out_tail,
          south3_out_tail, south2_out_tail, south1_out_tail, south0_out_tail} = south_out_tail;

  // Connect the west end link to boundary 0
  assign eastbound_valid[0] = west_in_valid;
  assign eastbound_flit[0] = west_in_flit;
  assign eastbound_vc[0] = west_in_vc;
  assign eastbound_head[0] = west_in_head;
  assign eastbound_tail[0] = west_in_tail;
  assign west_in_credit_valid = eastbound_credit_valid[0];
  assign west_in_credit_vc = eastbound_credit_vc[0];
  assign west_out_valid = westbound_valid[0];
  assign west_out_flit = westbound_flit[0];
  assign west_out_vc = westbound_vc[0];
  assign west_out_head = westbound_head[0];
  assign west_out_tail = westbound_tail[0];
  assign westbound_credit_valid[0] = west_out_credit_valid;
  assign westbound_credit_vc[0] = west_out_credit_vc;

  // Connect the east end link to boundary 8
  assign westbound_valid[8] = east_in_valid;
  assign westbound_flit[8] = east_in_flit;
  assign westbound_vc[8] = east_in_vc;
  assign westbound_head[8] = east_in_head;
  assign westbound_tail[8] = east_in_tail;
  assign east_in_credit_valid = westbound_credit_valid[8];
  assign east_in_credit_vc = westbound_credit_vc[8];
  assign east_out_valid = eastbound_valid[8];
  assign east_out_flit = eastbound_flit[8];
  assign east_out_vc = eastbound_vc[8];
  assign east_out_head = eastbound_head[8];
  assign east_out_tail = eastbound_tail[8];
  assign eastbound_credit_valid[8] = east_out_credit_valid;
  assign eastbound_credit_vc[8] = east_out_credit_vc;

  // Synchronize the resets
  reset_synchronizer u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // Distribute the core reset
  reset_spine u_reset_spine (
    .clk            (clk),
    .reset_in_n     (core_reset_n),
    .test_mode      (test_mode),
    .router_reset_n (router_reset_n),
    .top_reset_n    (top_reset_n)
  );

  // Serve APB in the pclk domain
  apb_slave u_apb_slave (
    .pclk               (pclk),
    .reset_n            (apb_reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .core_reset_n       (top_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .core_ready         (apb_core_ready),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data)
  );

  // Carry the access into the clk domain
  register_bridge u_register_bridge (
    .clk                (clk),
    .reset_n            (top_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .apb_core_ready     (apb_core_ready),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .access_execute     (access_execute),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data)
  );

  // Hold CFG and the counters
  register_file u_register_file (
    .clk               (clk),
    .reset_n           (top_reset_n),
    .scan_en           (scan_en),
    .access_execute    (access_execute),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .event_flit        (event_flit),
    .event_stall       (event_stall),
    .cfg               (cfg),
    .cfg_update        (cfg_update)
  );

  // Run the spines along the row
  config_spine u_config_spine (
    .clk        (clk),
    .reset_n    (router_reset_n),
    .scan_en    (scan_en),
    .cfg_in     (cfg),
    .cfg_update (cfg_update),
    .cfg_out    (router_cfg)
  );

  event_spine u_event_spine (
    .clk                (clk),
    .reset_n            (router_reset_n),
    .router_event_flit  (router_event_flit),
    .router_event_stall (router_event_stall),
    .event_flit         (event_flit),
    .event_stall        (event_stall)
  );

  // Place the routers west to east
  for (genvar k = 0; k < 8; k++) begin : gen_router
    router u_router (
      .clk                    (clk),
      .rst_n                  (router_reset_n[k]),
      .coord_x                (3'(k)),
      .coord_y                (row_id),
      .cfg                    (router_cfg[k]),
      .event_flit             (router_event_flit[k]),
      .event_stall            (router_event_stall[k]),
      .local_in_valid         (local_in_valid[k]),
      .local_in_flit          (local_in_flit[k]),
      .local_in_vc            (local_in_vc[k]),
      .local_in_head          (local_in_head[k]),
      .local_in_tail          (local_in_tail[k]),
      .local_in_credit_valid  (local_in_credit_valid[k]),
      .local_in_credit_vc     (local_in_credit_vc[k]),
      .local_out_valid        (local_out_valid[k]),
      .local_out_flit         (local_out_flit[k]),
      .local_out_vc           (local_out_vc[k]),
      .local_out_head         (local_out_head[k]),
      .local_out_tail         (local_out_tail[k]),
      .local_out_credit_valid (local_out_credit_valid[k]),
      .local_out_credit_vc    (local_out_credit_vc[k]),
      .north_in_valid         (north_in_valid[k]),
      .north_in_flit          (north_in_flit[k]),
      .north_in_vc            (north_in_vc[k]),
      .north_in_head          (north_in_head[k]),
      .north_in_tail          (north_in_tail[k]),
      .north_in_credit_valid  (north_in_credit_valid[k]),
      .north_in_credit_vc     (north_in_credit_vc[k]),
      .north_out_valid        (north_out_valid[k]),
      .north_out_flit         (north_out_flit[k]),
      .north_out_vc           (north_out_vc[k]),
      .north_out_head         (north_out_head[k]),
      .north_out_tail         (north_out_tail[k]),
      .north_out_credit_valid (north_out_credit_valid[k]),
      .north_out_credit_vc    (north_out_credit_vc[k]),
      .south_in_valid         (south_in_valid[k]),
      .south_in_flit          (south_in_flit[k]),
      .south_in_vc            (south_in_vc[k]),
      .south_in_head          (south_in_head[k]),
      .south_in_tail          (south_in_tail[k]),
      .south_in_credit_valid  (south_in_credit_valid[k]),
      .south_in_credit_vc     (south_in_credit_vc[k]),
      .south_out_valid        (south_out_valid[k]),
      .south_out_flit         (south_out_flit[k]),
      .south_out_vc           (south_out_vc[k]),
      .south_out_head         (south_out_head[k]),
      .south_out_tail         (south_out_tail[k]),
      .south_out_credit_valid (south_out_credit_valid[k]),
      .south_out_credit_vc    (south_out_credit_vc[k]),
      .west_in_valid          (eastbound_valid[k]),
      .west_in_flit           (eastbound_flit[k]),
      .west_in_vc             (eastbound_vc[k]),
      .west_in_head           (eastbound_head[k]),
      .west_in_tail           (eastbound_tail[k]),
      .west_in_credit_valid   (eastbound_credit_valid[k]),
      .west_in_credit_vc      (eastbound_credit_vc[k]),
      .west_out_valid         (westbound_valid[k]),
      .west_out_flit          (westbound_flit[k]),
      .west_out_vc            (westbound_vc[k]),
      .west_out_head          (westbound_head[k]),
      .west_out_tail          (westbound_tail[k]),
      .west_out_credit_valid  (westbound_credit_valid[k]),
      .west_out_credit_vc     (westbound_credit_vc[k]),
      .east_in_valid          (westbound_valid[k+1]),
      .east_in_flit           (westbound_flit[k+1]),
      .east_in_vc             (westbound_vc[k+1]),
      .east_in_head           (westbound_head[k+1]),
      .east_in_tail           (westbound_tail[k+1]),
      .east_in_credit_valid   (westbound_credit_valid[k+1]),
      .east_in_credit_vc      (westbound_credit_vc[k+1]),
      .east_out_valid         (eastbound_valid[k+1]),
      .east_out_flit          (eastbound_flit[k+1]),
      .east_out_vc            (eastbound_vc[k+1]),
      .east_out_head          (eastbound_head[k+1]),
      .east_out_tail          (eastbound_tail[k+1]),
      .east_out_credit_valid  (eastbound_credit_valid[k+1]),
      .east_out_credit_vc     (eastbound_credit_vc[k+1]),
      .scan_en                (scan_en),
      .test_mode              (test_mode),
      .scan_in                (router_scan_in[k]),
      .scan_out               (router_scan_out[k])
    );
  end

  // Chain the router scan paths
  // Chains 0 to 3 run east through every router and return west as chains 4 to 7.
  for (genvar k = 0; k < 8; k++) begin : gen_scan
    if (k == 0) begin : gen_west
      assign router_scan_in[k][3:0] = scan_in[3:0];
    end else begin : gen_eastbound
      assign router_scan_in[k][3:0] = router_scan_out[k-1][3:0];
    end

    if (k == 7) begin : gen_east
      assign router_scan_in[k][7:4] = router_scan_out[k][3:0];
    end else begin : gen_westbound
      assign router_scan_in[k][7:4] = router_scan_out[k+1][7:4];
    end
  end

  // Leave the row logic chains to scan insertion
  assign scan_out = {4'b0000, router_scan_out[0][7:4]};

endmodule
