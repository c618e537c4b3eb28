// Row register file
module register_file (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            access_execute,
  input  logic [9:2]      access_address,
  input  logic            access_write,
  input  logic [31:0]     access_write_data,
  output logic [31:0]     access_read_data,
  input  logic [7:0][4:0] event_flit,
  input  logic [7:0][4:0] event_stall,
  output logic [31:0]     cfg,
  output logic            cfg_update
);

  localparam logic [31:0] CFG_RESET = 32'h0000_001f;

  logic             cfg_select;
  logic [7:0]       router_select;
  logic [9:0]       counter_select;
  logic             cfg_write;
  logic [7:0][9:0]  counter_write;
  logic [7:0][9:0]  counter_event;
  logic [31:0]      load_value;
  logic [31:0]      count [8][10];
  logic             read_load;
  logic [31:0]      read_group [8];
  logic [31:0]      read_stage [8];
  logic             cfg_clk;
  logic             read_clk;

  // Decode the word address
  // CFG sits at word 0. Router k's counters start at 0x100 + 0x40 k, so k is
  // {address[9], address[7:6]}, and index 2 p + s picks the flit (s = 0) or stall (s = 1)
  // counter of output p.
  assign cfg_select = access_address[9:8] == 2'b00;
  assign router_select = cfg_select ? 8'd0 : 8'd1 << {access_address[9], access_address[7:6]};
  assign counter_select = 10'd1 << {access_address[5:3], access_address[2]};

  // Qualify writes
  assign cfg_write = access_execute & access_write & cfg_select;

  for (genvar k = 0; k < 8; k++) begin : gen_write
    assign counter_write[k] = {10{access_execute & access_write & router_select[k]}} & counter_select;
  end

  // Update CFG
  clock_gate u_cfg_clock_gate (
    .clk         (clk),
    .enable      (cfg_write | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= access_write_data;
    end
  end

  // Start the configuration spine the cycle after a write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_update <= 1'b0;
    end else begin
      cfg_update <= cfg_write;
    end
  end

  // Reset the counters through their load path, so all 80 share one zeroing gate per bit
  assign load_value = reset_n ? access_write_data : 32'd0;

  // Count flits and stalls of every router output
  for (genvar k = 0; k < 8; k++) begin : gen_router
    for (genvar p = 0; p < 5; p++) begin : gen_output
      assign counter_event[k][2*p] = event_flit[k][p];
      assign counter_event[k][2*p+1] = event_stall[k][p];
    end

    for (genvar j = 0; j < 10; j++) begin : gen_counter
      event_counter u_counter (
        .clk        (clk),
        .scan_en    (scan_en),
        .event_in   (counter_event[k][j]),
        .load       (counter_write[k][j] | !reset_n),
        .load_value (load_value),
        .count      (count[k][j])
      );
    end
  end

  // Select one counter of each router into the first read stage
  assign read_load = access_execute & !access_write;

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_group[k] = '0;
      for (int j = 0; j < 10; j++) begin
        read_group[k] = read_group[k] | (count[k][j] & {32{counter_select[j]}});
      end
    end
  end

  always_ff @(posedge read_clk) begin
    for (int k = 0; k < 8; k++) begin
      read_stage[k] <= read_group[k];
    end
  end

  // Select the router or CFG for the bridge to capture
  always_comb begin
    access_read_data = cfg_select ? cfg : 32'd0;
    for (int k = 0; k < 8; k++) begin
      access_read_data = access_read_data | (read_stage[k] & {32{router_select[k]}});
    end
  end

endmodule
