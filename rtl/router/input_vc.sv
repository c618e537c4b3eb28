// Input virtual channel queue
module input_vc #(
  parameter  int VC_COUNT = 4,
  parameter  int VC_INDEX = 0,
  localparam int VC_W     = $clog2(VC_COUNT),
  localparam int DEPTH    = 64 / VC_COUNT,
  localparam int INDEX_W  = $clog2(DEPTH),
  localparam int COUNT_W  = $clog2(DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     write,
  input  logic                     write_tail,
  input  logic [4:0]               write_mask,
  output logic [5:0]               write_address,

  input  logic                     settle,
  input  logic                     credit_returned,
  input  logic                     credit_shown,
  output logic                     credit_owed,
  output logic                     accepting,

  output logic                     present,
  output logic                     allocated,
  output logic [4:0]               head_mask,
  input  logic                     allocate,
  input  logic [4:0][VC_W-1:0]     allocate_vc,

  input  logic [4:0]               out_enable,
  input  logic [4:0][VC_COUNT-1:0] hold_ok,
  input  logic [4:0][VC_COUNT-1:0] spend_ok,
  input  logic                     move,
  output logic                     ready_held,
  output logic                     ready_sent,
  output logic                     ready_allocated,
  output logic [4:0][VC_W-1:0]     out_vc,
  output logic                     head_pending,
  output logic                     head_tail,
  output logic [5:0]               read_address
);

  localparam int BASE = VC_INDEX * DEPTH;

  logic [DEPTH-1:0]      entry_tail;
  logic [DEPTH-1:0][4:0] entry_mask;
  logic [INDEX_W-1:0]    write_index;
  logic [INDEX_W-1:0]    read_index;
  logic [INDEX_W-1:0]    write_following;
  logic [INDEX_W-1:0]    read_following;
  logic [4:0]            head_entry_mask;
  logic [4:0]            packet_mask;
  logic [COUNT_W-1:0]    count;
  logic [COUNT_W-1:0]    count_kept;
  logic [COUNT_W-1:0]    count_moved;
  logic [COUNT_W-1:0]    owed;
  logic [COUNT_W-1:0]    owed_kept;
  logic [COUNT_W-1:0]    owed_moved;
  logic                  several;
  logic [4:0]            hold_branch;
  logic [4:0]            spend_branch;
  logic                  credits_hold;
  logic                  credits_spend;
  logic                  eligible_kept;
  logic                  eligible_moved;
  logic                  enabled_packet;

  // Map queue positions to buffer addresses
  assign write_address = 6'(BASE) + 6'(write_index);
  assign read_address = 6'(BASE) + 6'(read_index);
  assign write_following = (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
  assign read_following = (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;

  // Store the route and tail flag beside the SRAM entry
  always_ff @(posedge clk) begin
    if (write) begin
      entry_tail[write_index] <= write_tail;
      entry_mask[write_index] <= write_mask;
    end
  end

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (write) begin
        write_index <= write_following;
      end
      if (move) begin
        read_index <= read_following;
      end
    end
  end

  // Keep the head entry's route and tail flag in registers, taking a flit written
  // to the head position directly, so allocation and the fork need no entry lookup
  always_ff @(posedge clk) begin
    if (move) begin
      if (write && count == COUNT_W'(1)) begin
        head_entry_mask <= write_mask;
        head_tail <= write_tail;
      end else begin
        head_entry_mask <= entry_mask[read_following];
        head_tail <= entry_tail[read_following];
      end
    end else if (write && !present) begin
      head_entry_mask <= write_mask;
      head_tail <= write_tail;
    end
  end

  // Count present entries, each from the edge after its write, and flag one or
  // more and two or more of them for the next cycle
  assign count_kept = write ? count + 1'b1 : count;
  assign count_moved = write ? count : count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      present <= 1'b0;
      several <= 1'b0;
    end else if (move) begin
      count <= count_moved;
      present <= count_moved != '0;
      several <= count_moved > COUNT_W'(1);
    end else begin
      count <= count_kept;
      present <= count_kept != '0;
      several <= count_kept > COUNT_W'(1);
    end
  end
  assign head_mask = allocated ? packet_mask : head_entry_mask;

  // Hold the downstream VCs from allocation until the tail leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
      head_pending <= 1'b0;
    end else if (allocate) begin
      allocated <= 1'b1;
      head_pending <= 1'b1;
    end else if (move) begin
      allocated <= !head_tail;
      head_pending <= 1'b0;
    end
  end

  // Follow the head's route and the offered VCs until allocation, so that the
  // late allocation result loads no wide register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_mask <= '0;
      out_vc <= '0;
    end else if (!allocated) begin
      packet_mask <= head_entry_mask;
      out_vc <= allocate_vc;
    end
  end

  // Look up the credit state of every branch, after a hold and after a send
  for (genvar b = 0; b < 5; b++) begin : gen_branch
    assign hold_branch[b] = ~packet_mask[b] | hold_ok[b][out_vc[b]];
    assign spend_branch[b] = ~packet_mask[b] | spend_ok[b][out_vc[b]];
  end

  assign credits_hold = &hold_branch;
  assign credits_spend = &spend_branch;

  // Tell whether the VC can send next cycle, after a hold, a send or its allocation.
  // A newly allocated head always has credits, because it took VCs holding five.
  assign eligible_kept = allocated && (present || write) && credits_hold;
  assign eligible_moved = !head_tail && (several || write) && credits_spend;
  assign enabled_packet = ~|(packet_mask & ~out_enable);
  assign ready_held = eligible_kept && enabled_packet;
  assign ready_sent = eligible_moved && enabled_packet;
  assign ready_allocated = ~|(head_entry_mask & ~out_enable);

  // Owe one credit for every freed entry, and the allowance after start-up
  assign owed_kept = settle ? COUNT_W'(DEPTH) : owed - COUNT_W'(credit_returned);
  assign owed_moved = credit_returned ? owed : owed + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= move ? owed_moved : owed_kept;
    end
  end

  assign credit_owed = owed != '0;

  // Accept flits once the first credit has been on the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else if (credit_shown) begin
      accepting <= 1'b1;
    end
  end

endmodule
