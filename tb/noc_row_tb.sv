// Row testbench
`timescale 1ns/1ps
module noc_row_tb;
  import noc_row_tb_pkg::*;
  import noc_row_bench_pkg::*;

  noc_row_tb_if bus ();
  RowBench bench;

  // Clocks and every pin of dut are variables of this module, written only by its own processes. Writes that
  // the agents make through the virtual interface did not reliably wake logic inside dut, so they are copied here.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic [2:0] row_id = 3'd3;
  logic [7:0] scan_out;

  logic pin_in_valid [LINK_SLOTS];
  logic [127:0] pin_in_flit [LINK_SLOTS];
  logic [1:0] pin_in_vc [LINK_SLOTS];
  logic pin_in_head [LINK_SLOTS];
  logic pin_in_tail [LINK_SLOTS];
  logic pin_out_credit_valid [LINK_SLOTS];
  logic [1:0] pin_out_credit_vc [LINK_SLOTS];
  logic pout_in_credit_valid [LINK_SLOTS];
  logic [1:0] pout_in_credit_vc [LINK_SLOTS];
  logic pout_out_valid [LINK_SLOTS];
  logic [127:0] pout_out_flit [LINK_SLOTS];
  logic [1:0] pout_out_vc [LINK_SLOTS];
  logic pout_out_head [LINK_SLOTS];
  logic pout_out_tail [LINK_SLOTS];

  logic pin_apb_psel = 1'b0;
  logic pin_apb_penable = 1'b0;
  logic pin_apb_pwrite = 1'b0;
  logic [11:0] pin_apb_paddr = 12'd0;
  logic [31:0] pin_apb_pwdata = 32'd0;
  logic [31:0] pout_apb_prdata;
  logic pout_apb_pready;
  logic pout_apb_pslverr;

`define NOC_ROW_LINK(name, i) \
    .name``_in_valid        (pin_in_valid[i]), \
    .name``_in_flit         (pin_in_flit[i]), \
    .name``_in_vc           (pin_in_vc[i]), \
    .name``_in_head         (pin_in_head[i]), \
    .name``_in_tail         (pin_in_tail[i]), \
    .name``_in_credit_valid (pout_in_credit_valid[i]), \
    .name``_in_credit_vc    (pout_in_credit_vc[i]), \
    .name``_out_valid        (pout_out_valid[i]), \
    .name``_out_flit         (pout_out_flit[i]), \
    .name``_out_vc           (pout_out_vc[i]), \
    .name``_out_head         (pout_out_head[i]), \
    .name``_out_tail         (pout_out_tail[i]), \
    .name``_out_credit_valid (pin_out_credit_valid[i]), \
    .name``_out_credit_vc    (pin_out_credit_vc[i]),

  noc_row dut (
    `NOC_ROW_LINK(local0, 0)
    `NOC_ROW_LINK(local1, 1)
    `NOC_ROW_LINK(local2, 2)
    `NOC_ROW_LINK(local3, 3)
    `NOC_ROW_LINK(local4, 4)
    `NOC_ROW_LINK(local5, 5)
    `NOC_ROW_LINK(local6, 6)
    `NOC_ROW_LINK(local7, 7)
    `NOC_ROW_LINK(north0, 8)
    `NOC_ROW_LINK(north1, 9)
    `NOC_ROW_LINK(north2, 10)
    `NOC_ROW_LINK(north3, 11)
    `NOC_ROW_LINK(north4, 12)
    `NOC_ROW_LINK(north5, 13)
    `NOC_ROW_LINK(north6, 14)
    `NOC_ROW_LINK(north7, 15)
    `NOC_ROW_LINK(south0, 16)
    `NOC_ROW_LINK(south1, 17)
    `NOC_ROW_LINK(south2, 18)
    `NOC_ROW_LINK(south3, 19)
    `NOC_ROW_LINK(south4, 20)
    `NOC_ROW_LINK(south5, 21)
    `NOC_ROW_LINK(south6, 22)
    `NOC_ROW_LINK(south7, 23)
    `NOC_ROW_LINK(west, 24)
    `NOC_ROW_LINK(east, 25)
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .row_id       (row_id),
    .apb_psel     (pin_apb_psel),
    .apb_penable  (pin_apb_penable),
    .apb_pwrite   (pin_apb_pwrite),
    .apb_paddr    (pin_apb_paddr),
    .apb_pwdata   (pin_apb_pwdata),
    .apb_prdata   (pout_apb_prdata),
    .apb_pready   (pout_apb_pready),
    .apb_pslverr  (pout_apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", bus.period_ns));
    forever begin
      #(bus.period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start pclk at 2.25 ns, so that its edges fall between clk edges at the default 1 ns period
  initial begin
    #(2.25);
    forever begin
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
      #(5.0);
    end
  end

  // Count edges; the agents step in the middle of every clk cycle
  always @(posedge clk) bus.cycle <= bus.cycle + 1;

  // The simulator can wake these blocks twice at one edge after the agents write the interface, so act once per time
  realtime clk_fall_time = -1.0;
  realtime pclk_fall_time = -1.0;
  realtime pclk_rise_time = -1.0;

  // Follow the block's link outputs continuously, because Verilator may reorder copies made beside the agents' step
  for (genvar link = 0; link < LINKS; link++) begin : gen_outputs
    assign bus.in_credit_valid[link] = pout_in_credit_valid[link];
    assign bus.in_credit_vc[link] = pout_in_credit_vc[link];
    assign bus.out_valid[link] = pout_out_valid[link];
    assign bus.out_flit[link] = pout_out_flit[link];
    assign bus.out_vc[link] = pout_out_vc[link];
    assign bus.out_head[link] = pout_out_head[link];
    assign bus.out_tail[link] = pout_out_tail[link];
  end

  always @(negedge clk) begin
    if ($realtime != clk_fall_time) begin
      clk_fall_time = $realtime;
      if (bench != null) bench.step();
      for (int link = 0; link < LINKS; link++) begin
        pin_in_valid[link] = bus.in_valid[link];
        pin_in_flit[link] = bus.in_flit[link];
        pin_in_vc[link] = bus.in_vc[link];
        pin_in_head[link] = bus.in_head[link];
        pin_in_tail[link] = bus.in_tail[link];
        pin_out_credit_valid[link] = bus.out_credit_valid[link];
        pin_out_credit_vc[link] = bus.out_credit_vc[link];
      end
      bus.clk_falls = bus.clk_falls + 1;
    end
  end

  // Copy resets, straps, test mode and APB at multiples of 100 ps; the agents change them at least 200 ps away from
  // the edges that sample them. The APB phase sweep moves rst_n onto pclk edges, and copies every 50 ps meanwhile.
  initial begin
    forever begin
      #(bus.copy_step_ns * ($floor($realtime / bus.copy_step_ns + 0.001) + 1.0) - $realtime);
      rst_n = bus.rst_n;
      presetn = bus.presetn;
      test_mode = bus.test_mode;
      row_id = bus.row_id;
      pin_apb_psel = bus.apb_psel;
      pin_apb_penable = bus.apb_penable;
      pin_apb_pwrite = bus.apb_pwrite;
      pin_apb_paddr = bus.apb_paddr;
      pin_apb_pwdata = bus.apb_pwdata;
      bus.apb_prdata = pout_apb_prdata;
      bus.apb_pready = pout_apb_pready;
      bus.apb_pslverr = pout_apb_pslverr;
    end
  end

  always @(posedge pclk) begin
    if ($realtime != pclk_rise_time) begin
      pclk_rise_time = $realtime;
      bus.pclk_rises = bus.pclk_rises + 1;
    end
  end

  always @(negedge pclk) begin
    if ($realtime != pclk_fall_time) begin
      pclk_fall_time = $realtime;
      if (bench != null) bench.apb_monitor();
      bus.pclk_falls = bus.pclk_falls + 1;
    end
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
