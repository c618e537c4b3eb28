// Input port
module input_port #(
  parameter  int VC_COUNT = 4,
  localparam int VC_W     = $clog2(VC_COUNT),
  localparam int HALF     = VC_COUNT / 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [7:0]                    own_column,
  input  logic [7:0]                    own_row,
  input  logic [7:0]                    west_columns,
  input  logic [7:0]                    east_columns,
  input  logic [7:0]                    north_rows,
  input  logic [7:0]                    south_rows,
  input  logic [4:0]                    out_enable,

  input  logic                          in_valid,
  input  logic [127:0]                  in_flit,
  input  logic [VC_W-1:0]               in_vc,
  input  logic                          in_tail,
  output logic                          in_credit_valid,
  output logic [VC_W-1:0]               in_credit_vc,

  input  logic [4:0][1:0]               vc_available,
  input  logic [4:0][1:0][VC_W-1:0]     vc_choice,
  input  logic [4:0][VC_COUNT-1:0]      hold_ok,
  input  logic [4:0][VC_COUNT-1:0]      spend_ok,

  output logic                          allocation_valid,
  output logic [4:0]                    allocation_mask,
  output logic                          allocation_class,
  output logic                          allocation_waiting,
  input  logic                          allocation_granted,

  output logic                          switch_valid,
  output logic [4:0]                    switch_request,
  output logic [4:0][VC_W-1:0]          switch_vc,
  output logic                          switch_head,
  output logic                          switch_tail,
  input  logic                          moved,

  output logic [127:0]                  read_data,
  output logic [4:0]                    waiting
);

  localparam int SETTLE_CYCLES = 16;
  localparam int SETTLE_W = $clog2(SETTLE_CYCLES + 1);
  localparam logic [VC_COUNT-1:0] UPPER_CLASS = ~VC_COUNT'((1 << HALF) - 1);

  logic                              link_clock;
  logic                              link_valid;
  logic [127:0]                      link_flit;
  logic [VC_W-1:0]                   link_vc;
  logic                              link_tail;
  logic                              accept;
  logic [VC_COUNT-1:0]               write;
  logic [4:0]                        route;
  logic [VC_COUNT-1:0][5:0]          write_address;
  logic [5:0]                        buffer_write_address;
  logic [5:0]                        buffer_read_address;

  logic [SETTLE_W-1:0]               settle_count;
  logic                              settle;
  logic [VC_COUNT-1:0]               credit_owed;
  logic [VC_COUNT-1:0]               credit_first;
  logic [VC_COUNT-1:0]               credit_pick;
  logic [VC_W-1:0]                   credit_vc;
  logic [VC_COUNT-1:0]               credit_shown;
  logic [VC_COUNT-1:0]               accepting;

  logic [VC_COUNT-1:0]               present;
  logic [VC_COUNT-1:0]               allocated;
  logic [VC_COUNT-1:0][4:0]          head_mask;
  logic [VC_COUNT-1:0]               fits;
  logic [VC_COUNT-1:0]               allocation_first;
  logic [VC_COUNT-1:0]               allocation_pick;

  logic [VC_COUNT-1:0]               ready_held;
  logic [VC_COUNT-1:0]               ready_sent;
  logic [VC_COUNT-1:0]               ready_allocated;
  logic [VC_COUNT-1:0]               ready_moved;
  logic [VC_COUNT-1:0]               fresh;
  logic [VC_COUNT-1:0][4:0][VC_W-1:0] out_vc;
  logic [VC_COUNT-1:0]               head_pending;
  logic [VC_COUNT-1:0]               head_tail;
  logic [VC_COUNT-1:0][5:0]          read_address;
  logic [VC_COUNT-1:0]               switch_first;
  logic [VC_COUNT-1:0]               hold_first;
  logic [VC_COUNT-1:0]               offer;
  logic [VC_COUNT-1:0]               hold_pick;
  logic [VC_COUNT-1:0]               move_pick;
  logic [VC_COUNT-1:0]               hold_offer;
  logic [VC_COUNT-1:0]               move_offer;
  logic [VC_COUNT-1:0]               blocked;
  logic [VC_COUNT-1:0][4:0]          request;
  logic [4:0]                        hold_pick_request;
  logic [4:0]                        move_pick_request;
  logic [4:0]                        fresh_request;
  logic                              fresh_valid;
  logic [4:0]                        hold_request;
  logic [4:0]                        move_request;
  logic                              hold_valid;
  logic                              move_valid;

  // Capture the link, loading the flit only with a valid flit
  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (link_clock)
  );

  always_ff @(posedge link_clock) begin
    link_flit <= in_flit;
    link_vc <= in_vc;
    link_tail <= in_tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= in_valid;
    end
  end

  // Write accepted flits into their VC queue
  assign accept = link_valid & accepting[link_vc];

  for (genvar v = 0; v < VC_COUNT; v++) begin : gen_write
    assign write[v] = accept && link_vc == VC_W'(v);
  end

  assign buffer_write_address = write_address[link_vc];

  route_compute u_route (
    .own_column   (own_column),
    .own_row      (own_row),
    .west_columns (west_columns),
    .east_columns (east_columns),
    .north_rows   (north_rows),
    .south_rows   (south_rows),
    .bitmap       (link_flit[63:0]),
    .west_agents  (link_flit[71:64]),
    .east_agents  (link_flit[79:72]),
    .branch_mask  (route)
  );

  // Buffer flit bits 63:0 and 127:64 in two SRAMs
  buffer_sram u_sram_low (
    .clk           (clk),
    .write_enable  (accept),
    .write_address (buffer_write_address),
    .write_data    (link_flit[63:0]),
    .read_enable   (switch_valid),
    .read_address  (buffer_read_address),
    .read_data     (read_data[63:0])
  );

  buffer_sram u_sram_high (
    .clk           (clk),
    .write_enable  (accept),
    .write_address (buffer_write_address),
    .write_data    (link_flit[127:64]),
    .read_enable   (switch_valid),
    .read_address  (buffer_read_address),
    .read_data     (read_data[127:64])
  );

  // Wait for link partners to leave reset before owing start-up credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (settle_count != SETTLE_W'(SETTLE_CYCLES)) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settle = settle_count == SETTLE_W'(SETTLE_CYCLES - 1);

  // Return one owed credit per cycle, in rotation over the VCs
  priority_pick #(
    .WIDTH (VC_COUNT)
  ) u_credit_pick (
    .request (credit_owed),
    .first   (credit_first),
    .grant   (credit_pick)
  );

  always_comb begin
    credit_vc = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      credit_vc = credit_vc | ({VC_W{credit_pick[v]}} & VC_W'(v));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_first <= VC_COUNT'(1);
      in_credit_valid <= 1'b0;
      in_credit_vc <= '0;
    end else begin
      if (|credit_owed) begin
        credit_first <= {credit_pick[VC_COUNT-2:0], credit_pick[VC_COUNT-1]};
      end
      in_credit_valid <= |credit_owed;
      in_credit_vc <= credit_vc;
    end
  end

  for (genvar v = 0; v < VC_COUNT; v++) begin : gen_shown
    assign credit_shown[v] = in_credit_valid && in_credit_vc == VC_W'(v);
  end

  // Queue state of each VC
  for (genvar v = 0; v < VC_COUNT; v++) begin : gen_vc
    localparam int CLASS = v >= HALF ? 1 : 0;
    logic [4:0][VC_W-1:0] allocate_vc;
    logic [4:0]           branch_fits;

    for (genvar b = 0; b < 5; b++) begin : gen_branch
      assign allocate_vc[b] = vc_choice[b][CLASS];
    end

    input_vc #(
      .VC_COUNT (VC_COUNT),
      .VC_INDEX (v)
    ) u_vc (
      .clk             (clk),
      .rst_n           (rst_n),
      .write           (write[v]),
      .write_tail      (link_tail),
      .write_mask      (route),
      .write_address   (write_address[v]),
      .settle          (settle),
      .credit_returned (credit_pick[v]),
      .credit_shown    (credit_shown[v]),
      .credit_owed     (credit_owed[v]),
      .accepting       (accepting[v]),
      .present         (present[v]),
      .allocated       (allocated[v]),
      .head_mask       (head_mask[v]),
      .allocate        (allocation_granted & allocation_pick[v]),
      .allocate_vc     (allocate_vc),
      .out_enable      (out_enable),
      .hold_ok         (hold_ok),
      .spend_ok        (spend_ok),
      .move            (moved & offer[v]),
      .ready_held      (ready_held[v]),
      .ready_sent      (ready_sent[v]),
      .ready_allocated (ready_allocated[v]),
      .out_vc          (out_vc[v]),
      .head_pending    (head_pending[v]),
      .head_tail       (head_tail[v]),
      .read_address    (read_address[v])
    );

    // Offer a head only when every branch has a VC to give in its class
    for (genvar b = 0; b < 5; b++) begin : gen_fits
      assign branch_fits[b] = ~head_mask[v][b] | vc_available[b][CLASS];
    end

    assign fits[v] = present[v] & ~allocated[v] & &branch_fits;
  end

  // Offer one waiting head to the VC allocator, keeping it until allocated
  priority_pick #(
    .WIDTH (VC_COUNT)
  ) u_allocation_pick (
    .request (fits),
    .first   (allocation_first),
    .grant   (allocation_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_first <= VC_COUNT'(1);
    end else if (allocation_granted) begin
      allocation_first <= {allocation_pick[VC_COUNT-2:0], allocation_pick[VC_COUNT-1]};
    end else if (allocation_valid) begin
      allocation_first <= allocation_pick;
    end
  end

  assign allocation_valid = |fits;
  assign allocation_class = |(allocation_pick & UPPER_CLASS);

  always_comb begin
    allocation_mask = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      allocation_mask = allocation_mask | ({5{allocation_pick[v]}} & head_mask[v]);
    end
  end

  // Flag a head that waits for VCs, whether or not it can request yet
  assign allocation_waiting = |(present & ~allocated);

  // Offer one eligible VC per cycle to the switch allocator, keeping it until it
  // moves. The next offer is picked for both outcomes of this cycle's fork and
  // registered, so the fork starts from flops. A head allocated in this cycle is
  // offered next only when no other VC is ready, and joins the rotation after that.
  assign ready_moved = (ready_held & ~offer) | (ready_sent & offer);
  assign fresh = {VC_COUNT{allocation_granted}} & allocation_pick & ready_allocated;
  assign hold_first = (|offer) ? offer : switch_first;

  priority_pick #(
    .WIDTH (VC_COUNT)
  ) u_hold_pick (
    .request (ready_held),
    .first   (hold_first),
    .grant   (hold_pick)
  );

  priority_pick #(
    .WIDTH (VC_COUNT)
  ) u_move_pick (
    .request (ready_moved),
    .first   ({offer[VC_COUNT-2:0], offer[VC_COUNT-1]}),
    .grant   (move_pick)
  );

  // Withhold an offer that needs a disabled output
  for (genvar v = 0; v < VC_COUNT; v++) begin : gen_request
    assign blocked[v] = |(head_mask[v] & ~out_enable);
    assign request[v] = {5{~blocked[v]}} & head_mask[v];
  end

  // Prepare the requests of both picks and of the allocated head, so that the
  // allocation result and the fork only select among them
  always_comb begin
    hold_pick_request = '0;
    move_pick_request = '0;
    fresh_request = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      hold_pick_request = hold_pick_request | ({5{hold_pick[v]}} & request[v]);
      move_pick_request = move_pick_request | ({5{move_pick[v]}} & request[v]);
      fresh_request = fresh_request | ({5{allocation_pick[v] & ready_allocated[v]}} & request[v]);
    end
  end

  assign fresh_valid = allocation_granted & |(allocation_pick & ready_allocated);
  assign hold_offer = (|hold_pick) ? hold_pick : fresh;
  assign move_offer = (|move_pick) ? move_pick : fresh;
  assign hold_request = (|hold_pick) ? hold_pick_request : {5{allocation_granted}} & fresh_request;
  assign move_request = (|move_pick) ? move_pick_request : {5{allocation_granted}} & fresh_request;
  assign hold_valid = (|hold_pick) ? |(hold_pick & ~blocked) : fresh_valid;
  assign move_valid = (|move_pick) ? |(move_pick & ~blocked) : fresh_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= '0;
      switch_valid <= 1'b0;
      switch_request <= '0;
      switch_first <= VC_COUNT'(1);
    end else if (moved) begin
      offer <= move_offer;
      switch_valid <= move_valid;
      switch_request <= move_request;
      switch_first <= {offer[VC_COUNT-2:0], offer[VC_COUNT-1]};
    end else begin
      offer <= hold_offer;
      switch_valid <= hold_valid;
      switch_request <= hold_request;
      switch_first <= hold_first;
    end
  end

  // Read the offered head entry and describe it to the outputs
  always_comb begin
    switch_vc = '0;
    switch_head = 1'b0;
    switch_tail = 1'b0;
    buffer_read_address = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      switch_vc = switch_vc | ({5 * VC_W{offer[v]}} & out_vc[v]);
      switch_head = switch_head | (offer[v] & head_pending[v]);
      switch_tail = switch_tail | (offer[v] & head_tail[v]);
      buffer_read_address = buffer_read_address | ({6{offer[v]}} & read_address[v]);
    end
  end

  // Report the outputs that head flits wait for
  always_comb begin
    waiting = '0;
    for (int v = 0; v < VC_COUNT; v++) begin
      waiting = waiting | ({5{present[v]}} & head_mask[v]);
    end
  end

endmodule
