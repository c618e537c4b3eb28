Final RTL drop, written by make final-patch (eco/eco.mk); do not edit.
diff -ruN a/rtl/router/config_register.sv b/rtl/router/config_register.sv
--- a/rtl/router/config_register.sv
+++ b/rtl/router/config_register.sv
@@ -6,6 +6,7 @@
   input  logic [2:0]  coord_x,
   input  logic [2:0]  coord_y,
   output logic [4:0]  out_enable,
+  output logic [7:0]  threshold,
   output logic [7:0]  own_column,
   output logic [7:0]  own_row,
   output logic [7:0]  west_columns,
@@ -23,6 +24,15 @@
     end
   end
 
+  // Register the anti-starvation threshold, which resets to 0 (reservations off)
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      threshold <= '0;
+    end else begin
+      threshold <= cfg[23:16];
+    end
+  end
+
   // Decode the straps into registers, so that route compute and the crossbar
   // start from flops and see no strap pin
   always_ff @(posedge clk) begin
diff -ruN a/rtl/router/input_port.sv b/rtl/router/input_port.sv
--- a/rtl/router/input_port.sv
+++ b/rtl/router/input_port.sv
@@ -33,6 +33,14 @@
   output logic                          allocation_waiting,
   input  logic                          allocation_granted,
 
+  input  logic [7:0]                    threshold,
+  input  logic [1:0][4:0]               reservation_claim,
+  input  logic [VC_COUNT-1:0]           reservation_owner,
+  input  logic [VC_COUNT-1:0]           reservation_ready,
+  output logic [VC_COUNT-1:0]           starving,
+  output logic [VC_COUNT-1:0]           head_waiting,
+  output logic [VC_COUNT-1:0][4:0]      head_branches,
+
   output logic                          switch_valid,
   output logic [4:0]                    switch_request,
   output logic [4:0][VC_W-1:0]          switch_vc,
@@ -72,9 +80,14 @@
   logic [VC_COUNT-1:0]               present;
   logic [VC_COUNT-1:0]               allocated;
   logic [VC_COUNT-1:0][4:0]          head_mask;
+  logic [VC_COUNT-1:0][4:0]          entry_branches;
   logic [VC_COUNT-1:0]               fits;
   logic [VC_COUNT-1:0]               allocation_first;
   logic [VC_COUNT-1:0]               allocation_pick;
+  logic [VC_COUNT-1:0]               refused;
+  logic [VC_COUNT-1:0]               reserved_lower;
+  logic [VC_COUNT-1:0]               reserved_first;
+  logic [VC_COUNT-1:0]               pick_first;
 
   logic [VC_COUNT-1:0]               ready_held;
   logic [VC_COUNT-1:0]               ready_sent;
@@ -241,8 +254,11 @@
       .present         (present[v]),
       .allocated       (allocated[v]),
       .head_mask       (head_mask[v]),
+      .entry_branches  (entry_branches[v]),
       .allocate        (allocation_granted & allocation_pick[v]),
       .allocate_vc     (allocate_vc),
+      .threshold       (threshold),
+      .starving        (starving[v]),
       .out_enable      (out_enable),
       .hold_ok         (hold_ok),
       .spend_ok        (spend_ok),
@@ -256,20 +272,29 @@
       .read_address    (read_address[v])
     );
 
-    // Offer a head only when every branch has a VC to give in its class
+    // Offer a head only when every branch has a VC to give in its class, and no
+    // reservation of its class, other than its own, claims one of its branches. The
+    // claim is checked on the head entry's route, which a waiting head keeps.
     for (genvar b = 0; b < 5; b++) begin : gen_fits
       assign branch_fits[b] = ~head_mask[v][b] | vc_available[b][CLASS];
     end
 
-    assign fits[v] = present[v] & ~allocated[v] & &branch_fits;
+    assign refused[v] = ~reservation_owner[v] & |(entry_branches[v] & reservation_claim[CLASS]);
+    assign fits[v] = present[v] & ~allocated[v] & ~refused[v] & &branch_fits;
   end
 
+  // Start the pick at a reservation's head once it holds all its branches, class 0
+  // ahead of class 1. The reserved outputs stay open, so that head can always request.
+  assign reserved_lower = reservation_ready & ~UPPER_CLASS;
+  assign reserved_first = (|reserved_lower) ? reserved_lower : reservation_ready;
+  assign pick_first = (|reservation_ready) ? reserved_first : allocation_first;
+
   // Offer one waiting head to the VC allocator, keeping it until allocated
   priority_pick #(
     .WIDTH (VC_COUNT)
   ) u_allocation_pick (
     .request (fits),
-    .first   (allocation_first),
+    .first   (pick_first),
     .grant   (allocation_pick)
   );
 
@@ -284,6 +309,8 @@
   end
 
   assign allocation_valid = |fits;
+  assign head_waiting = present & ~allocated;
+  assign head_branches = entry_branches;
   assign allocation_class = |(allocation_pick & UPPER_CLASS);
 
   always_comb begin
diff -ruN a/rtl/router/input_vc.sv b/rtl/router/input_vc.sv
--- a/rtl/router/input_vc.sv
+++ b/rtl/router/input_vc.sv
@@ -24,8 +24,11 @@
   output logic                     present,
   output logic                     allocated,
   output logic [4:0]               head_mask,
+  output logic [4:0]               entry_branches,
   input  logic                     allocate,
   input  logic [4:0][VC_W-1:0]     allocate_vc,
+  input  logic [7:0]               threshold,
+  output logic                     starving,
 
   input  logic [4:0]               out_enable,
   input  logic [4:0][VC_COUNT-1:0] hold_ok,
@@ -64,6 +67,9 @@
   logic                  eligible_kept;
   logic                  eligible_moved;
   logic                  enabled_packet;
+  logic                  multicast;
+  logic                  waiting;
+  logic [7:0]            wait_count;
 
   // Map queue positions to buffer addresses
   assign write_address = 6'(BASE) + 6'(write_index);
@@ -132,6 +138,7 @@
     end
   end
   assign head_mask = allocated ? packet_mask : head_entry_mask;
+  assign entry_branches = head_entry_mask;
 
   // Hold the downstream VCs from allocation until the tail leaves
   always_ff @(posedge clk) begin
@@ -147,6 +154,23 @@
     end
   end
 
+  // Count the cycles that a head of two or more branches waits for allocation, up to 255.
+  // The count clears in the cycle after the allocation, from the registered state, which
+  // keeps the allocation result off these registers. It is not read in that cycle.
+  assign multicast = |(head_entry_mask & (head_entry_mask - 5'd1));
+  assign waiting = present && !allocated && multicast;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !waiting) begin
+      wait_count <= '0;
+    end else if (wait_count != 8'hff) begin
+      wait_count <= wait_count + 1'b1;
+    end
+  end
+
+  // Flag the head as starving once its count reaches a threshold other than 0
+  assign starving = waiting && threshold != '0 && wait_count >= threshold;
+
   // Follow the head's route and the offered VCs until allocation, so that the
   // late allocation result loads no wide register
   always_ff @(posedge clk) begin
diff -ruN a/rtl/router/reservation.sv b/rtl/router/reservation.sv
--- a/rtl/router/reservation.sv
+++ b/rtl/router/reservation.sv
@@ -0,0 +1,133 @@
+// Output reservation of one message class
+module reservation #(
+  parameter  int HALF  = 2,
+  localparam int SLOTS = 5 * HALF,
+  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
+) (
+  input  logic                      clk,
+  input  logic                      rst_n,
+  input  logic                      enabled,
+  input  logic                      west_exit,
+  input  logic                      east_exit,
+  input  logic [4:0][HALF-1:0]      starving,
+  input  logic [4:0][HALF-1:0][4:0] branches,
+  input  logic [4:0][HALF-1:0]      waiting,
+  input  logic [4:0]                available,
+  output logic [4:0][HALF-1:0]      owner,
+  output logic                      complete,
+  output logic [4:0]                claim
+);
+
+  logic [SLOTS-1:0]            candidate;
+  logic [SLOTS-1:0][4:0]       candidate_branches;
+  logic [SLOTS-1:0]            owner_slot;
+  logic [PAIRS-1:0]            lower_ahead;
+  logic [SLOTS-1:0][SLOTS-1:0] ahead;
+  logic [SLOTS-1:0]            oldest;
+  logic [4:0]                  oldest_branches;
+  logic [4:0][4:0]             taken_before;
+  logic                        active;
+  logic [4:0]                  reserved_branches;
+  logic [4:0]                  reservation_held;
+  logic [4:0]                  awaited;
+  logic [4:0]                  held_next;
+  logic                        start;
+  logic                        finish;
+  logic                        take;
+
+  // Number the VCs of the class in port order, then by VC
+  assign candidate = starving;
+  assign candidate_branches = branches;
+  assign owner = owner_slot;
+
+  // Remember which of every two starving VCs became starving first. A pair that
+  // became starving in one cycle keeps the lower slot ahead, as written while
+  // neither was starving. A bit is read only while both of its VCs are starving,
+  // so it needs no reset.
+  always_ff @(posedge clk) begin
+    for (int i = 1; i < SLOTS; i++) begin
+      for (int j = 0; j < i; j++) begin
+        if (!(candidate[i] && candidate[j])) begin
+          lower_ahead[i * (i - 1) / 2 + j] <= !candidate[i];
+        end
+      end
+    end
+  end
+
+  // Pick the oldest starving VC
+  for (genvar i = 0; i < SLOTS; i++) begin : gen_ahead
+    for (genvar j = 0; j < SLOTS; j++) begin : gen_pair
+      if (j < i) begin : gen_lower
+        assign ahead[i][j] = lower_ahead[i * (i - 1) / 2 + j];
+      end else if (j > i) begin : gen_upper
+        assign ahead[i][j] = !lower_ahead[j * (j - 1) / 2 + i];
+      end else begin : gen_self
+        assign ahead[i][j] = 1'b0;
+      end
+    end
+  end
+
+  for (genvar i = 0; i < SLOTS; i++) begin : gen_oldest
+    assign oldest[i] = candidate[i] & ~|(candidate & ahead[i]);
+  end
+
+  always_comb begin
+    oldest_branches = '0;
+    for (int i = 0; i < SLOTS; i++) begin
+      oldest_branches = oldest_branches | ({5{oldest[i]}} & candidate_branches[i]);
+    end
+  end
+
+  // Order the outputs east, west, north, south, local, with the end-agent exit of
+  // router 0 (west) or router 7 (east) last. taken_before[b] holds the outputs
+  // that are taken before output b.
+  assign taken_before[4] = east_exit ? 5'b01111 : 5'b00000;
+  assign taken_before[3] = west_exit ? 5'b10111 : {~east_exit, 4'b0000};
+  assign taken_before[1] = {~east_exit, ~west_exit, 3'b000};
+  assign taken_before[2] = taken_before[1] | 5'b00010;
+  assign taken_before[0] = taken_before[1] | 5'b00110;
+
+  function automatic logic [4:0] first_output(logic [4:0] outputs, logic [4:0][4:0] earlier);
+    logic [4:0] leading;
+    for (int b = 0; b < 5; b++) begin
+      leading[b] = outputs[b] & ~|(outputs & earlier[b]);
+    end
+    return leading;
+  endfunction
+
+  // Start for the oldest starving VC. End in the cycle after the owner is allocated,
+  // seen from its registered state to keep the allocation result off these registers,
+  // or when the threshold is set to 0.
+  assign start = !active && enabled && |oldest;
+  assign finish = active && (!enabled || !(|(owner_slot & waiting)));
+
+  // Take the awaited output in the first cycle it has a VC to give
+  assign take = active && |(awaited & available);
+  assign held_next = reservation_held | awaited;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || finish) begin
+      active <= 1'b0;
+      owner_slot <= '0;
+      reserved_branches <= '0;
+      reservation_held <= '0;
+      awaited <= '0;
+    end else if (start) begin
+      active <= 1'b1;
+      owner_slot <= oldest;
+      reserved_branches <= oldest_branches;
+      reservation_held <= '0;
+      awaited <= first_output(oldest_branches, taken_before);
+    end else if (take) begin
+      reservation_held <= held_next;
+      awaited <= first_output(reserved_branches & ~held_next, taken_before);
+    end
+  end
+
+  // Claim the held outputs and the awaited one against other heads of the class. An
+  // awaited output has no VC to give until it is taken, so its claim refuses nothing
+  // that could be allocated, and it puts the take ahead of other requests.
+  assign claim = reservation_held | awaited;
+  assign complete = active && awaited == '0;
+
+endmodule
diff -ruN a/rtl/router/router.sv b/rtl/router/router.sv
--- a/rtl/router/router.sv
+++ b/rtl/router/router.sv
@@ -98,6 +98,7 @@
   end
 
   logic [4:0]                     out_enable;
+  logic [7:0]                     threshold;
   logic [7:0]                     own_column;
   logic [7:0]                     own_row;
   logic [7:0]                     west_columns;
@@ -118,6 +119,13 @@
   logic [4:0][VC_COUNT-1:0]       hold_ok;
   logic [4:0][VC_COUNT-1:0]       spend_ok;
 
+  logic [4:0][VC_COUNT-1:0]       starving;
+  logic [4:0][VC_COUNT-1:0]       head_waiting;
+  logic [4:0][VC_COUNT-1:0][4:0]  head_branches;
+  logic [1:0][4:0]                reservation_claim;
+  logic [4:0][VC_COUNT-1:0]       reservation_owner;
+  logic [4:0][VC_COUNT-1:0]       reservation_ready;
+
   logic [4:0]                     switch_valid;
   logic [4:0][4:0]                switch_request;
   logic [4:0][4:0][VC_W-1:0]      switch_vc;
@@ -144,6 +152,7 @@
     .coord_x      (coord_x),
     .coord_y      (coord_y),
     .out_enable   (out_enable),
+    .threshold    (threshold),
     .own_column   (own_column),
     .own_row      (own_row),
     .west_columns (west_columns),
@@ -183,6 +192,13 @@
     .allocation_class   (allocation_class[0]),
     .allocation_waiting (allocation_waiting[0]),
     .allocation_granted (allocation_granted[0]),
+    .threshold          (threshold),
+    .reservation_claim  (reservation_claim),
+    .reservation_owner  (reservation_owner[0]),
+    .reservation_ready  (reservation_ready[0]),
+    .starving           (starving[0]),
+    .head_waiting       (head_waiting[0]),
+    .head_branches      (head_branches[0]),
     .switch_valid       (switch_valid[0]),
     .switch_request     (switch_request[0]),
     .switch_vc          (switch_vc[0]),
@@ -221,6 +237,13 @@
     .allocation_class   (allocation_class[1]),
     .allocation_waiting (allocation_waiting[1]),
     .allocation_granted (allocation_granted[1]),
+    .threshold          (threshold),
+    .reservation_claim  (reservation_claim),
+    .reservation_owner  (reservation_owner[1]),
+    .reservation_ready  (reservation_ready[1]),
+    .starving           (starving[1]),
+    .head_waiting       (head_waiting[1]),
+    .head_branches      (head_branches[1]),
     .switch_valid       (switch_valid[1]),
     .switch_request     (switch_request[1]),
     .switch_vc          (switch_vc[1]),
@@ -259,6 +282,13 @@
     .allocation_class   (allocation_class[2]),
     .allocation_waiting (allocation_waiting[2]),
     .allocation_granted (allocation_granted[2]),
+    .threshold          (threshold),
+    .reservation_claim  (reservation_claim),
+    .reservation_owner  (reservation_owner[2]),
+    .reservation_ready  (reservation_ready[2]),
+    .starving           (starving[2]),
+    .head_waiting       (head_waiting[2]),
+    .head_branches      (head_branches[2]),
     .switch_valid       (switch_valid[2]),
     .switch_request     (switch_request[2]),
     .switch_vc          (switch_vc[2]),
@@ -297,6 +327,13 @@
     .allocation_class   (allocation_class[3]),
     .allocation_waiting (allocation_waiting[3]),
     .allocation_granted (allocation_granted[3]),
+    .threshold          (threshold),
+    .reservation_claim  (reservation_claim),
+    .reservation_owner  (reservation_owner[3]),
+    .reservation_ready  (reservation_ready[3]),
+    .starving           (starving[3]),
+    .head_waiting       (head_waiting[3]),
+    .head_branches      (head_branches[3]),
     .switch_valid       (switch_valid[3]),
     .switch_request     (switch_request[3]),
     .switch_vc          (switch_vc[3]),
@@ -335,6 +372,13 @@
     .allocation_class   (allocation_class[4]),
     .allocation_waiting (allocation_waiting[4]),
     .allocation_granted (allocation_granted[4]),
+    .threshold          (threshold),
+    .reservation_claim  (reservation_claim),
+    .reservation_owner  (reservation_owner[4]),
+    .reservation_ready  (reservation_ready[4]),
+    .starving           (starving[4]),
+    .head_waiting       (head_waiting[4]),
+    .head_branches      (head_branches[4]),
     .switch_valid       (switch_valid[4]),
     .switch_request     (switch_request[4]),
     .switch_vc          (switch_vc[4]),
@@ -375,6 +419,43 @@
     .allocate     (allocate)
   );
 
+  // Reserve outputs for the oldest starving multicast head of each class
+  for (genvar c = 0; c < 2; c++) begin : gen_reservation
+    localparam int HALF = VC_COUNT / 2;
+    logic [4:0][HALF-1:0]      class_starving;
+    logic [4:0][HALF-1:0][4:0] class_branches;
+    logic [4:0][HALF-1:0]      class_waiting;
+    logic [4:0][HALF-1:0]      class_owner;
+    logic [4:0]                class_available;
+    logic                      class_complete;
+
+    for (genvar p = 0; p < 5; p++) begin : gen_port
+      assign class_starving[p] = starving[p][c * HALF +: HALF];
+      assign class_branches[p] = head_branches[p][c * HALF +: HALF];
+      assign class_waiting[p] = head_waiting[p][c * HALF +: HALF];
+      assign class_available[p] = vc_available[p][c];
+      assign reservation_owner[p][c * HALF +: HALF] = class_owner[p];
+      assign reservation_ready[p][c * HALF +: HALF] = {HALF{class_complete}} & class_owner[p];
+    end
+
+    reservation #(
+      .HALF (HALF)
+    ) u_reservation (
+      .clk        (clk),
+      .rst_n      (rst_n),
+      .enabled    (threshold != '0),
+      .west_exit  (own_column[0]),
+      .east_exit  (own_column[7]),
+      .starving   (class_starving),
+      .branches   (class_branches),
+      .waiting    (class_waiting),
+      .available  (class_available),
+      .owner      (class_owner),
+      .complete   (class_complete),
+      .claim      (reservation_claim[c])
+    );
+  end
+
   // Allocate the outputs and fork
   switch_allocator u_switch_allocator (
     .offered      (switch_valid),
