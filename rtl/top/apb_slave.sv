// APB slave and register bridge, APB side
module apb_slave (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        core_ready,
  output logic [9:2]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    REQUEST,
    DONE
  } state_t;

  state_t state;
  logic   core_flag_n;
  logic   acknowledge_sync;
  logic   start;
  logic   address_ok;
  logic   hold_clk;
  logic   ready;

  // Flag a core reset in the APB domain
  // The row logic's reset clears this flag asynchronously, so a core reset pulse of any length
  // is held here until two pclk edges after the row logic leaves reset.
  reset_synchronizer u_core_flag_sync (
    .clk         (pclk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_flag_n)
  );

  // Resynchronize the flag, because it falls asynchronously
  synchronizer u_core_ready_sync (
    .clk      (pclk),
    .data_in  (core_flag_n),
    .data_out (core_ready)
  );

  // Synchronize the acknowledge
  synchronizer u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Start in the setup phase, or in the access phase when the setup phase fell in the last
  // cycle of the APB reset synchronization
  assign start = state == IDLE && apb_psel;

  // Check the address
  // CFG is word 0, and each router's ten counters fill the first 0x28 bytes of its 0x40 block.
  assign address_ok = apb_paddr[1:0] == 2'b00 &&
                      (apb_paddr[11:2] == 10'd0 ||
                       (apb_paddr[11:10] == 2'b00 && apb_paddr[9] != apb_paddr[8] && apb_paddr[5:3] <= 3'd4));

  // Hold the address and data for the core side
  clock_gate u_hold_clock_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_address <= apb_paddr[9:2];
    request_write <= apb_pwrite;
    request_write_data <= apb_pwdata;
  end

  // Run the transfer
  // An unmapped address or a core in reset ends the transfer at once. A core reset seen
  // while waiting ends it with an error too, and drops the request. The request rises only
  // after the previous acknowledge has fallen.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start && (!address_ok || !core_ready)) begin
            state <= DONE;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start && acknowledge_sync) begin
            state <= DRAIN;
          end else if (start) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        DRAIN: begin
          if (!core_ready) begin
            state <= DONE;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_ready) begin
            state <= DONE;
            request <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= DONE;
            request <= 1'b0;
            ready <= 1'b1;
            apb_prdata <= request_write ? 32'd0 : read_data;
          end
        end
        default: begin
          state <= IDLE;
          ready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= 32'd0;
        end
      endcase
    end
  end

  // Keep the ready low from the moment the APB reset asserts
  assign apb_pready = ready & reset_n;

endmodule
