// Tree-multicast mesh router
module router #(
  localparam int VC_COUNT = 4,
  localparam int VC_W     = $clog2(VC_COUNT)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        coord_x,
  input  logic [2:0]        coord_y,
  input  logic [31:0]       cfg,
  output logic [4:0]        event_flit,
  output logic [4:0]        event_stall,

  input  logic              local_in_valid,
  input  logic [127:0]      local_in_flit,
  input  logic [VC_W-1:0]   local_in_vc,
  input  logic              local_in_head,
  input  logic              local_in_tail,
  output logic              local_in_credit_valid,
  output logic [VC_W-1:0]   local_in_credit_vc,
  output logic              local_out_valid,
  output logic [127:0]      local_out_flit,
  output logic [VC_W-1:0]   local_out_vc,
  output logic              local_out_head,
  output logic              local_out_tail,
  input  logic              local_out_credit_valid,
  input  logic [VC_W-1:0]   local_out_credit_vc,

  input  logic              north_in_valid,
  input  logic [127:0]      north_in_flit,
  input  logic [VC_W-1:0]   north_in_vc,
  input  logic              north_in_head,
  input  logic              north_in_tail,
  output logic              north_in_credit_valid,
  output logic [VC_W-1:0]   north_in_credit_vc,
  output logic              north_out_valid,
  output logic [127:0]      north_out_flit,
  output logic [VC_W-1:0]   north_out_vc,
  output logic              north_out_head,
  output logic              north_out_tail,
  input  logic              north_out_credit_valid,
  input  logic [VC_W-1:0]   north_out_credit_vc,

  input  logic              south_in_valid,
  input  logic [127:0]      south_in_flit,
  input  logic [VC_W-1:0]   south_in_vc,
  input  logic              south_in_head,
  input  logic              south_in_tail,
  output logic              south_in_credit_valid,
  output logic [VC_W-1:0]   south_in_credit_vc,
  output logic              south_out_valid,
  output logic [127:0]      south_out_flit,
  output logic [VC_W-1:0]   south_out_vc,
  output logic              south_out_head,
  output logic              south_out_tail,
  input  logic              south_out_credit_valid,
  input  logic [VC_W-1:0]   south_out_credit_vc,

  input  logic              west_in_valid,
  input  logic [127:0]      west_in_flit,
  input  logic [VC_W-1:0]   west_in_vc,
  input  logic              west_in_head,
  input  logic              west_in_tail,
  output logic              west_in_credit_valid,
  output logic [VC_W-1:0]   west_in_credit_vc,
  output logic              west_out_valid,
  output logic [127:0]      west_out_flit,
  output logic [VC_W-1:0]   west_out_vc,
  output logic              west_out_head,
  output logic              west_out_tail,
  input  logic              west_out_credit_valid,
  input  logic [VC_W-1:0]   west_out_credit_vc,

  input  logic              east_in_valid,
  input  logic [127:0]      east_in_flit,
  input  logic [VC_W-1:0]   east_in_vc,
  input  logic              east_in_head,
  input  logic              east_in_tail,
  output logic              east_in_credit_valid,
  output logic [VC_W-1:0]   east_in_credit_vc,
  output logic              east_out_valid,
  output logic [127:0]      east_out_flit,
  output logic [VC_W-1:0]   east_out_vc,
  output logic              east_out_head,
  output logic              east_out_tail,
  input  logic              east_out_credit_valid,
  input  logic [VC_W-1:0]   east_out_credit_vc,

  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  // Reject unsupported VC counts. No module of this name exists, so elaboration stops.
  if (VC_COUNT != 4 && VC_COUNT != 6) begin : gen_vc_count_check
    vc_count_must_be_4_or_6 u_vc_count_check ();
  end

  logic [4:0]                     out_enable;
  logic [7:0]                     own_column;
  logic [7:0]                     own_row;
  logic [7:0]                     west_columns;
  logic [7:0]                     east_columns;
  logic [7:0]                     north_rows;
  logic [7:0]                     south_rows;
  logic [4:0][4:0]                switch_above;
  logic [4:0][4:0]                allocation_above;

  logic [4:0]                     allocation_valid;
  logic [4:0][4:0]                allocation_mask;
  logic [4:0]                     allocation_class;
  logic [4:0]                     allocation_waiting;
  logic [4:0]                     allocation_granted;
  logic [4:0][1:0]                allocate;
  logic [4:0][1:0]                vc_available;
  logic [4:0][1:0][VC_W-1:0]      vc_choice;
  logic [4:0][VC_COUNT-1:0]       hold_ok;
  logic [4:0][VC_COUNT-1:0]       spend_ok;

  logic [4:0]                     switch_valid;
  logic [4:0][4:0]                switch_request;
  logic [4:0][4:0][VC_W-1:0]      switch_vc;
  logic [4:0]                     switch_head;
  logic [4:0]                     switch_tail;
  logic [4:0]                     moved;
  logic [4:0][4:0]                select;
  logic [4:0][4:0][VC_W-1:0]      branch_vc;

  logic [4:0][127:0]              read_data;
  logic [4:0][4:0]                crossbar_select;
  logic [4:0]                     crossbar_head;
  logic [4:0][127:0]              crossbar_flit;

  logic [4:0][4:0]                input_waiting;
  logic [4:0]                     waiting;
  logic [4:0]                     sent;

  // Register the configuration and straps
  config_register u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg          (cfg),
    .coord_x      (coord_x),
    .coord_y      (coord_y),
    .out_enable   (out_enable),
    .own_column   (own_column),
    .own_row      (own_row),
    .west_columns (west_columns),
    .east_columns (east_columns),
    .north_rows   (north_rows),
    .south_rows   (south_rows)
  );

  // Input ports, numbered 0 local, 1 north, 2 south, 3 west, 4 east.
  // The head flags of the input links are left unconnected, because each input
  // VC finds the packet boundaries from the tail flags.
  input_port #(
    .VC_COUNT (VC_COUNT)
  ) u_input_local (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .own_column         (own_column),
    .own_row            (own_row),
    .west_columns       (west_columns),
    .east_columns       (east_columns),
    .north_rows         (north_rows),
    .south_rows         (south_rows),
    .out_enable         (out_enable),
    .in_valid           (local_in_valid),
    .in_flit            (local_in_flit),
    .in_vc              (local_in_vc),
    .in_tail            (local_in_tail),
    .in_credit_valid    (local_in_credit_valid),
    .in_credit_vc       (local_in_credit_vc),
    .vc_available       (vc_available),
    .vc_choice          (vc_choice),
    .hold_ok            (hold_ok),
    .spend_ok           (spend_ok),
    .allocation_valid   (allocation_valid[0]),
    .allocation_mask    (allocation_mask[0]),
    .allocation_class   (allocation_class[0]),
    .allocation_waiting (allocation_waiting[0]),
    .allocation_granted (allocation_granted[0]),
    .switch_valid       (switch_valid[0]),
    .switch_request     (switch_request[0]),
    .switch_vc          (switch_vc[0]),
    .switch_head        (switch_head[0]),
    .switch_tail        (switch_tail[0]),
    .moved              (moved[0]),
    .read_data          (read_data[0]),
    .waiting            (input_waiting[0])
  );

  input_port #(
    .VC_COUNT (VC_COUNT)
  ) u_input_north (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .own_column         (own_column),
    .own_row            (own_row),
    .west_columns       (west_columns),
    .east_columns       (east_columns),
    .north_rows         (north_rows),
    .south_rows         (south_rows),
    .out_enable         (out_enable),
    .in_valid           (north_in_valid),
    .in_flit            (north_in_flit),
    .in_vc              (north_in_vc),
    .in_tail            (north_in_tail),
    .in_credit_valid    (north_in_credit_valid),
    .in_credit_vc       (north_in_credit_vc),
    .vc_available       (vc_available),
    .vc_choice          (vc_choice),
    .hold_ok            (hold_ok),
    .spend_ok           (spend_ok),
    .allocation_valid   (allocation_valid[1]),
    .allocation_mask    (allocation_mask[1]),
    .allocation_class   (allocation_class[1]),
    .allocation_waiting (allocation_waiting[1]),
    .allocation_granted (allocation_granted[1]),
    .switch_valid       (switch_valid[1]),
    .switch_request     (switch_request[1]),
    .switch_vc          (switch_vc[1]),
    .switch_head        (switch_head[1]),
    .switch_tail        (switch_tail[1]),
    .moved              (moved[1]),
    .read_data          (read_data[1]),
    .waiting            (input_waiting[1])
  );

  input_port #(
    .VC_COUNT (VC_COUNT)
  ) u_input_south (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .own_column         (own_column),
    .own_row            (own_row),
    .west_columns       (west_columns),
    .east_columns       (east_columns),
    .north_rows         (north_rows),
    .south_rows         (south_rows),
    .out_enable         (out_enable),
    .in_valid           (south_in_valid),
    .in_flit            (south_in_flit),
    .in_vc              (south_in_vc),
    .in_tail            (south_in_tail),
    .in_credit_valid    (south_in_credit_valid),
    .in_credit_vc       (south_in_credit_vc),
    .vc_available       (vc_available),
    .vc_choice          (vc_choice),
    .hold_ok            (hold_ok),
    .spend_ok           (spend_ok),
    .allocation_valid   (allocation_valid[2]),
    .allocation_mask    (allocation_mask[2]),
    .allocation_class   (allocation_class[2]),
    .allocation_waiting (allocation_waiting[2]),
    .allocation_granted (allocation_granted[2]),
    .switch_valid       (switch_valid[2]),
    .switch_request     (switch_request[2]),
    .switch_vc          (switch_vc[2]),
    .switch_head        (switch_head[2]),
    .switch_tail        (switch_tail[2]),
    .moved              (moved[2]),
    .read_data          (read_data[2]),
    .waiting            (input_waiting[2])
  );

  input_port #(
    .VC_COUNT (VC_COUNT)
  ) u_input_west (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .own_column         (own_column),
    .own_row            (own_row),
    .west_columns       (west_columns),
    .east_columns       (east_columns),
    .north_rows         (north_rows),
    .south_rows         (south_rows),
    .out_enable         (out_enable),
    .in_valid           (west_in_valid),
    .in_flit            (west_in_flit),
    .in_vc              (west_in_vc),
    .in_tail            (west_in_tail),
    .in_credit_valid    (west_in_credit_valid),
    .in_credit_vc       (west_in_credit_vc),
    .vc_available       (vc_available),
    .vc_choice          (vc_choice),
    .hold_ok            (hold_ok),
    .spend_ok           (spend_ok),
    .allocation_valid   (allocation_valid[3]),
    .allocation_mask    (allocation_mask[3]),
    .allocation_class   (allocation_class[3]),
    .allocation_waiting (allocation_waiting[3]),
    .allocation_granted (allocation_granted[3]),
    .switch_valid       (switch_valid[3]),
    .switch_request     (switch_request[3]),
    .switch_vc          (switch_vc[3]),
    .switch_head        (switch_head[3]),
    .switch_tail        (switch_tail[3]),
    .moved              (moved[3]),
    .read_data          (read_data[3]),
    .waiting            (input_waiting[3])
  );

  input_port #(
    .VC_COUNT (VC_COUNT)
  ) u_input_east (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .own_column         (own_column),
    .own_row            (own_row),
    .west_columns       (west_columns),
    .east_columns       (east_columns),
    .north_rows         (north_rows),
    .south_rows         (south_rows),
    .out_enable         (out_enable),
    .in_valid           (east_in_valid),
    .in_flit            (east_in_flit),
    .in_vc              (east_in_vc),
    .in_tail            (east_in_tail),
    .in_credit_valid    (east_in_credit_valid),
    .in_credit_vc       (east_in_credit_vc),
    .vc_available       (vc_available),
    .vc_choice          (vc_choice),
    .hold_ok            (hold_ok),
    .spend_ok           (spend_ok),
    .allocation_valid   (allocation_valid[4]),
    .allocation_mask    (allocation_mask[4]),
    .allocation_class   (allocation_class[4]),
    .allocation_waiting (allocation_waiting[4]),
    .allocation_granted (allocation_granted[4]),
    .switch_valid       (switch_valid[4]),
    .switch_request     (switch_request[4]),
    .switch_vc          (switch_vc[4]),
    .switch_head        (switch_head[4]),
    .switch_tail        (switch_tail[4]),
    .moved              (moved[4]),
    .read_data          (read_data[4]),
    .waiting            (input_waiting[4])
  );

  // Rank the inputs for every output of the switch allocator
  priority_order u_priority_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .pending      (switch_valid),
    .served       (moved),
    .ranked_above (switch_above)
  );

  // Rank the inputs for every output of the VC allocator. This order is kept apart
  // from the switch order, which turns every cycle and can fall in step with the
  // cycles in which output VCs become free, holding one input off while others stream.
  priority_order u_allocation_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .pending      (allocation_waiting),
    .served       (allocation_granted),
    .ranked_above (allocation_above)
  );

  // Allocate downstream VCs to waiting heads
  vc_allocator u_vc_allocator (
    .valid        (allocation_valid),
    .mask         (allocation_mask),
    .upper_class  (allocation_class),
    .ranked_above (allocation_above),
    .granted      (allocation_granted),
    .allocate     (allocate)
  );

  // Allocate the outputs and fork
  switch_allocator u_switch_allocator (
    .offered      (switch_valid),
    .request      (switch_request),
    .out_enable   (out_enable),
    .ranked_above (switch_above),
    .moved        (moved),
    .select       (select)
  );

  // Pass read data to the output registers
  crossbar u_crossbar (
    .own_column   (own_column),
    .own_row      (own_row),
    .west_columns (west_columns),
    .east_columns (east_columns),
    .north_rows   (north_rows),
    .south_rows   (south_rows),
    .read_data    (read_data),
    .select       (crossbar_select),
    .head         (crossbar_head),
    .flit         (crossbar_flit)
  );

  // Gather each output's downstream VC from every input
  for (genvar b = 0; b < 5; b++) begin : gen_branch
    for (genvar i = 0; i < 5; i++) begin : gen_input
      assign branch_vc[b][i] = switch_vc[i][b];
    end
  end

  // Output ports
  output_port #(
    .VC_COUNT (VC_COUNT)
  ) u_output_local (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .out_valid        (local_out_valid),
    .out_flit         (local_out_flit),
    .out_vc           (local_out_vc),
    .out_head         (local_out_head),
    .out_tail         (local_out_tail),
    .out_credit_valid (local_out_credit_valid),
    .out_credit_vc    (local_out_credit_vc),
    .select           (select[0]),
    .input_vc         (branch_vc[0]),
    .input_head       (switch_head),
    .input_tail       (switch_tail),
    .hold_ok          (hold_ok[0]),
    .spend_ok         (spend_ok[0]),
    .allocate         (allocate[0]),
    .available        (vc_available[0]),
    .choice           (vc_choice[0]),
    .crossbar_select  (crossbar_select[0]),
    .crossbar_head    (crossbar_head[0]),
    .crossbar_flit    (crossbar_flit[0])
  );

  output_port #(
    .VC_COUNT (VC_COUNT)
  ) u_output_north (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .out_valid        (north_out_valid),
    .out_flit         (north_out_flit),
    .out_vc           (north_out_vc),
    .out_head         (north_out_head),
    .out_tail         (north_out_tail),
    .out_credit_valid (north_out_credit_valid),
    .out_credit_vc    (north_out_credit_vc),
    .select           (select[1]),
    .input_vc         (branch_vc[1]),
    .input_head       (switch_head),
    .input_tail       (switch_tail),
    .hold_ok          (hold_ok[1]),
    .spend_ok         (spend_ok[1]),
    .allocate         (allocate[1]),
    .available        (vc_available[1]),
    .choice           (vc_choice[1]),
    .crossbar_select  (crossbar_select[1]),
    .crossbar_head    (crossbar_head[1]),
    .crossbar_flit    (crossbar_flit[1])
  );

  output_port #(
    .VC_COUNT (VC_COUNT)
  ) u_output_south (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .out_valid        (south_out_valid),
    .out_flit         (south_out_flit),
    .out_vc           (south_out_vc),
    .out_head         (south_out_head),
    .out_tail         (south_out_tail),
    .out_credit_valid (south_out_credit_valid),
    .out_credit_vc    (south_out_credit_vc),
    .select           (select[2]),
    .input_vc         (branch_vc[2]),
    .input_head       (switch_head),
    .input_tail       (switch_tail),
    .hold_ok          (hold_ok[2]),
    .spend_ok         (spend_ok[2]),
    .allocate         (allocate[2]),
    .available        (vc_available[2]),
    .choice           (vc_choice[2]),
    .crossbar_select  (crossbar_select[2]),
    .crossbar_head    (crossbar_head[2]),
    .crossbar_flit    (crossbar_flit[2])
  );

  output_port #(
    .VC_COUNT (VC_COUNT)
  ) u_output_west (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .out_valid        (west_out_valid),
    .out_flit         (west_out_flit),
    .out_vc           (west_out_vc),
    .out_head         (west_out_head),
    .out_tail         (west_out_tail),
    .out_credit_valid (west_out_credit_valid),
    .out_credit_vc    (west_out_credit_vc),
    .select           (select[3]),
    .input_vc         (branch_vc[3]),
    .input_head       (switch_head),
    .input_tail       (switch_tail),
    .hold_ok          (hold_ok[3]),
    .spend_ok         (spend_ok[3]),
    .allocate         (allocate[3]),
    .available        (vc_available[3]),
    .choice           (vc_choice[3]),
    .crossbar_select  (crossbar_select[3]),
    .crossbar_head    (crossbar_head[3]),
    .crossbar_flit    (crossbar_flit[3])
  );

  output_port #(
    .VC_COUNT (VC_COUNT)
  ) u_output_east (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .out_valid        (east_out_valid),
    .out_flit         (east_out_flit),
    .out_vc           (east_out_vc),
    .out_head         (east_out_head),
    .out_tail         (east_out_tail),
    .out_credit_valid (east_out_credit_valid),
    .out_credit_vc    (east_out_credit_vc),
    .select           (select[4]),
    .input_vc         (branch_vc[4]),
    .input_head       (switch_head),
    .input_tail       (switch_tail),
    .hold_ok          (hold_ok[4]),
    .spend_ok         (spend_ok[4]),
    .allocate         (allocate[4]),
    .available        (vc_available[4]),
    .choice           (vc_choice[4]),
    .crossbar_select  (crossbar_select[4]),
    .crossbar_head    (crossbar_head[4]),
    .crossbar_flit    (crossbar_flit[4])
  );

  // Report flits sent and outputs waited for
  always_comb begin
    waiting = '0;
    for (int i = 0; i < 5; i++) begin
      waiting = waiting | input_waiting[i];
    end
  end

  for (genvar b = 0; b < 5; b++) begin : gen_sent
    assign sent[b] = |select[b];
  end

  event_registers u_events (
    .clk         (clk),
    .rst_n       (rst_n),
    .sent        (sent),
    .waiting     (waiting),
    .event_flit  (event_flit),
    .event_stall (event_stall)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
