// Register bridge, core side
module register_bridge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        apb_core_ready,
  input  logic [9:2]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        access_execute,
  output logic [9:2]  access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic request_sync;
  logic apb_core_ready_sync;
  logic armed;
  logic access_start;
  logic read_capture;
  logic capture_clk;
  logic read_clk;

  // Synchronize the request
  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Synchronize the APB side's view of the core reset
  synchronizer u_apb_core_ready_sync (
    .clk      (clk),
    .data_in  (apb_core_ready),
    .data_out (apb_core_ready_sync)
  );

  // Arm after reset only once the request is low and the APB side shows the reset.
  // A request raised before the APB side saw a short core reset is then never served, and
  // the APB side ends it with an error.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (!request_sync && !apb_core_ready_sync) begin
      armed <= 1'b1;
    end
  end

  assign access_start = request_sync & armed & !acknowledge & !access_execute & !read_capture;

  // Sequence the access: capture, execute, read and acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_execute <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      access_execute <= access_start;
      read_capture <= access_execute;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (read_capture) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Capture the held address and data once the request is seen
  clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= request_address;
    access_write <= request_write;
    access_write_data <= request_write_data;
  end

  // Hold the read data for the APB side
  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_capture & !access_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_read_data;
  end

endmodule
