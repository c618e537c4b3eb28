// Row four-state reset test
`timescale 1ns/1ps
module reset_tb;

  // Link pins of one block link, with its control outputs gathered for the check
`define RESET_TB_LINK(name) \
  logic         name``_in_valid; \
  logic [127:0] name``_in_flit; \
  logic [1:0]   name``_in_vc; \
  logic         name``_in_head; \
  logic         name``_in_tail; \
  wire          name``_in_credit_valid; \
  wire  [1:0]   name``_in_credit_vc; \
  wire          name``_out_valid; \
  wire  [127:0] name``_out_flit; \
  wire  [1:0]   name``_out_vc; \
  wire          name``_out_head; \
  wire          name``_out_tail; \
  logic         name``_out_credit_valid; \
  logic [1:0]   name``_out_credit_vc; \
  wire  [7:0]   name``_control = {name``_in_credit_valid, name``_in_credit_vc, name``_out_valid, \
                                  name``_out_vc, name``_out_head, name``_out_tail};

  `RESET_TB_LINK(local0)
  `RESET_TB_LINK(local1)
  `RESET_TB_LINK(local2)
  `RESET_TB_LINK(local3)
  `RESET_TB_LINK(local4)
  `RESET_TB_LINK(local5)
  `RESET_TB_LINK(local6)
  `RESET_TB_LINK(local7)
  `RESET_TB_LINK(north0)
  `RESET_TB_LINK(north1)
  `RESET_TB_LINK(north2)
  `RESET_TB_LINK(north3)
  `RESET_TB_LINK(north4)
  `RESET_TB_LINK(north5)
  `RESET_TB_LINK(north6)
  `RESET_TB_LINK(north7)
  `RESET_TB_LINK(south0)
  `RESET_TB_LINK(south1)
  `RESET_TB_LINK(south2)
  `RESET_TB_LINK(south3)
  `RESET_TB_LINK(south4)
  `RESET_TB_LINK(south5)
  `RESET_TB_LINK(south6)
  `RESET_TB_LINK(south7)
  `RESET_TB_LINK(west)
  `RESET_TB_LINK(east)

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [2:0]  row_id = 3'd3;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  noc_row dut (.*);

  // Run the core clock at 1 ns and pclk at 10 ns
  always #0.5 clk = ~clk;

  initial begin
    #2.25;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Drive the valid inputs of every link and APB
  // Flit fields, credit VCs and the APB address and data stay unknown, because nothing qualifies them here.
`define RESET_TB_DRIVE(name, value) \
  name``_in_valid = value; \
  name``_out_credit_valid = value;

  task automatic drive_controls(logic value);
    `RESET_TB_DRIVE(local0, value)
    `RESET_TB_DRIVE(local1, value)
    `RESET_TB_DRIVE(local2, value)
    `RESET_TB_DRIVE(local3, value)
    `RESET_TB_DRIVE(local4, value)
    `RESET_TB_DRIVE(local5, value)
    `RESET_TB_DRIVE(local6, value)
    `RESET_TB_DRIVE(local7, value)
    `RESET_TB_DRIVE(north0, value)
    `RESET_TB_DRIVE(north1, value)
    `RESET_TB_DRIVE(north2, value)
    `RESET_TB_DRIVE(north3, value)
    `RESET_TB_DRIVE(north4, value)
    `RESET_TB_DRIVE(north5, value)
    `RESET_TB_DRIVE(north6, value)
    `RESET_TB_DRIVE(north7, value)
    `RESET_TB_DRIVE(south0, value)
    `RESET_TB_DRIVE(south1, value)
    `RESET_TB_DRIVE(south2, value)
    `RESET_TB_DRIVE(south3, value)
    `RESET_TB_DRIVE(south4, value)
    `RESET_TB_DRIVE(south5, value)
    `RESET_TB_DRIVE(south6, value)
    `RESET_TB_DRIVE(south7, value)
    `RESET_TB_DRIVE(west, value)
    `RESET_TB_DRIVE(east, value)
    apb_psel = value;
    apb_penable = value;
  endtask

  // Report each control output once when it is unknown or floating. A link's control bits are, from the left,
  // in_credit_valid, in_credit_vc, out_valid, out_vc, out_head and out_tail.
  int errors = 0;
  bit checking = 1'b0;
  bit [63:0] reported = '0;

  task automatic check_output(int index, string name, logic [63:0] value, int width);
    string bits = "";
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      errors++;
      for (int position = width - 1; position >= 0; position--) bits = {bits, $sformatf("%b", value[position])};
      $display("reset_tb: %0.1f ns: %s is %s after reset", $realtime, name, bits);
    end
  endtask

`define RESET_TB_CHECK(index, name) \
  check_output(index, `"name`", {56'd0, name``_control}, 8);

  task automatic check_controls();
    `RESET_TB_CHECK(0, local0)
    `RESET_TB_CHECK(1, local1)
    `RESET_TB_CHECK(2, local2)
    `RESET_TB_CHECK(3, local3)
    `RESET_TB_CHECK(4, local4)
    `RESET_TB_CHECK(5, local5)
    `RESET_TB_CHECK(6, local6)
    `RESET_TB_CHECK(7, local7)
    `RESET_TB_CHECK(8, north0)
    `RESET_TB_CHECK(9, north1)
    `RESET_TB_CHECK(10, north2)
    `RESET_TB_CHECK(11, north3)
    `RESET_TB_CHECK(12, north4)
    `RESET_TB_CHECK(13, north5)
    `RESET_TB_CHECK(14, north6)
    `RESET_TB_CHECK(15, north7)
    `RESET_TB_CHECK(16, south0)
    `RESET_TB_CHECK(17, south1)
    `RESET_TB_CHECK(18, south2)
    `RESET_TB_CHECK(19, south3)
    `RESET_TB_CHECK(20, south4)
    `RESET_TB_CHECK(21, south5)
    `RESET_TB_CHECK(22, south6)
    `RESET_TB_CHECK(23, south7)
    `RESET_TB_CHECK(24, west)
    `RESET_TB_CHECK(25, east)
    check_output(26, "apb_prdata", {32'd0, apb_prdata}, 32);
    check_output(27, "apb_pready", {63'd0, apb_pready}, 1);
    check_output(28, "apb_pslverr", {63'd0, apb_pslverr}, 1);
    check_output(29, "scan_out", {56'd0, scan_out}, 8);
  endtask

  // Count links with an unknown control output
  function automatic int unknown_links();
    logic [7:0] controls [26];
    int count = 0;
    controls = '{local0_control, local1_control, local2_control, local3_control, local4_control, local5_control,
                 local6_control, local7_control, north0_control, north1_control, north2_control, north3_control,
                 north4_control, north5_control, north6_control, north7_control, south0_control, south1_control,
                 south2_control, south3_control, south4_control, south5_control, south6_control, south7_control,
                 west_control, east_control};
    foreach (controls[link]) if ($isunknown(controls[link])) count++;
    return count;
  endfunction

  // Sample between edges of both clocks
  always @(negedge clk) if (checking) check_controls();
  always @(negedge pclk) if (checking) check_controls();

  // Start from unknown state and pins, then apply both resets
  int released_cycles = 300;

  initial begin
    rst_n = 1'bx;
    presetn = 1'bx;
    drive_controls(1'bx);
    $display("reset_tb: resets and control inputs unknown");
    #5.2;
    $display("reset_tb: %0.1f ns: %0d links with unknown control outputs before reset", $realtime, unknown_links());

    rst_n = 1'b0;
    presetn = 1'b0;
    drive_controls(1'b0);
    $display("reset_tb: %0.1f ns: rst_n and presetn low", $realtime);

    // Check from the end of the shortest legal low time: 16 clk cycles and two pclk cycles
    #20.0;
    checking = 1'b1;
    $display("reset_tb: %0.1f ns: checking control outputs", $realtime);
    #20.0;

    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset_tb: %0.1f ns: rst_n and presetn high", $realtime);
    repeat (released_cycles) @(posedge clk);

    $display("reset_tb: %0.1f ns: %0d clk cycles after release, %0d control outputs unknown", $realtime,
             released_cycles, errors);
    if (errors == 0) $display("reset_tb: result PASS");
    else $display("reset_tb: result FAIL");
    $finish;
  end

endmodule
