// Output port
module output_port #(
  parameter  int VC_COUNT = 4,
  localparam int VC_W     = $clog2(VC_COUNT),
  localparam int HALF     = VC_COUNT / 2,
  localparam int DEPTH    = 64 / VC_COUNT,
  localparam int COUNT_W  = $clog2(DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  output logic                      out_valid,
  output logic [127:0]              out_flit,
  output logic [VC_W-1:0]           out_vc,
  output logic                      out_head,
  output logic                      out_tail,
  input  logic                      out_credit_valid,
  input  logic [VC_W-1:0]           out_credit_vc,

  input  logic [4:0]                select,
  input  logic [4:0][VC_W-1:0]      input_vc,
  input  logic [4:0]                input_head,
  input  logic [4:0]                input_tail,
  output logic [VC_COUNT-1:0]       hold_ok,
  output logic [VC_COUNT-1:0]       spend_ok,

  input  logic [1:0]                allocate,
  output logic [1:0]                available,
  output logic [1:0][VC_W-1:0]      choice,

  output logic [4:0]                crossbar_select,
  output logic                      crossbar_head,
  input  logic [127:0]              crossbar_flit
);

  localparam int READY_CREDITS = 5;

  logic                             credit_valid;
  logic [VC_W-1:0]                  credit_vc;
  logic [VC_COUNT-1:0]              arrived;
  logic [VC_COUNT-1:0]              spent;
  logic [VC_COUNT-1:0]              released;
  logic [VC_COUNT-1:0]              taken;
  logic [VC_COUNT-1:0][COUNT_W-1:0] credit_count;
  logic [VC_COUNT-1:0]              free;
  logic [VC_COUNT-1:0]              nonzero;
  logic [VC_COUNT-1:0]              several;
  logic [VC_COUNT-1:0]              room;
  logic [VC_COUNT-1:0]              ready;
  logic [VC_W-1:0]                  send_vc;
  logic                             send_head;
  logic                             send_tail;
  logic [VC_W-1:0]                  crossbar_vc;
  logic                             crossbar_tail;
  logic                             out_clock;

  // Register returning credits at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_vc <= '0;
    end else begin
      credit_valid <= out_credit_valid;
      credit_vc <= out_credit_vc;
    end
  end

  // Update each downstream VC's credits and ownership with the fork
  for (genvar d = 0; d < VC_COUNT; d++) begin : gen_vc
    logic [4:0]         uses;
    logic [COUNT_W-1:0] count_kept;
    logic [COUNT_W-1:0] count_spent;

    for (genvar i = 0; i < 5; i++) begin : gen_input
      assign uses[i] = input_vc[i] == VC_W'(d);
    end

    assign arrived[d] = credit_valid && credit_vc == VC_W'(d);
    assign spent[d] = |(select & uses);
    assign released[d] = |(select & uses & input_tail);

    // Prepare both counts, so a send only selects one, and flag the counts that
    // the next cycle's requests and allocations look at
    assign count_kept = arrived[d] ? credit_count[d] + 1'b1 : credit_count[d];
    assign count_spent = arrived[d] ? credit_count[d] : credit_count[d] - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[d] <= '0;
        nonzero[d] <= 1'b0;
        several[d] <= 1'b0;
        room[d] <= 1'b0;
      end else if (spent[d]) begin
        credit_count[d] <= count_spent;
        nonzero[d] <= count_spent != '0;
        several[d] <= count_spent > COUNT_W'(1);
        room[d] <= count_spent >= COUNT_W'(READY_CREDITS);
      end else begin
        credit_count[d] <= count_kept;
        nonzero[d] <= count_kept != '0;
        several[d] <= count_kept > COUNT_W'(1);
        room[d] <= count_kept >= COUNT_W'(READY_CREDITS);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[d] <= 1'b1;
      end else if (taken[d]) begin
        free[d] <= 1'b0;
      end else if (released[d]) begin
        free[d] <= 1'b1;
      end
    end

    // Give the credit state after a hold and after a send
    assign hold_ok[d] = arrived[d] | nonzero[d];
    assign spend_ok[d] = arrived[d] ? nonzero[d] : several[d];
    assign ready[d] = free[d] & room[d];
  end

  // Hand out the free VCs of each class in rotation
  for (genvar c = 0; c < 2; c++) begin : gen_class
    logic [HALF-1:0] candidate;
    logic [HALF-1:0] first;
    logic [HALF-1:0] pick;
    logic [VC_W-1:0] index;

    assign candidate = ready[c * HALF +: HALF];

    priority_pick #(
      .WIDTH (HALF)
    ) u_pick (
      .request (candidate),
      .first   (first),
      .grant   (pick)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first <= HALF'(1);
      end else if (allocate[c]) begin
        first <= {pick[HALF-2:0], pick[HALF-1]};
      end
    end

    always_comb begin
      index = '0;
      for (int k = 0; k < HALF; k++) begin
        index = index | ({VC_W{pick[k]}} & VC_W'(c * HALF + k));
      end
    end

    assign available[c] = |candidate;
    assign choice[c] = index;
    assign taken[c * HALF +: HALF] = {HALF{allocate[c]}} & pick;
  end

  // Select the sending input's VC and flags
  always_comb begin
    send_vc = '0;
    send_head = 1'b0;
    send_tail = 1'b0;
    for (int i = 0; i < 5; i++) begin
      send_vc = send_vc | ({VC_W{select[i]}} & input_vc[i]);
      send_head = send_head | (select[i] & input_head[i]);
      send_tail = send_tail | (select[i] & input_tail[i]);
    end
  end

  // Register the crossbar select for the read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossbar_select <= '0;
      crossbar_vc <= '0;
      crossbar_head <= 1'b0;
      crossbar_tail <= 1'b0;
    end else begin
      crossbar_select <= select;
      crossbar_vc <= send_vc;
      crossbar_head <= send_head;
      crossbar_tail <= send_tail;
    end
  end

  // Drive the link from the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_vc <= '0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
    end else begin
      out_valid <= |crossbar_select;
      out_vc <= crossbar_vc;
      out_head <= crossbar_head;
      out_tail <= crossbar_tail;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (|crossbar_select),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_flit <= crossbar_flit;
  end

endmodule
