Final drop's testbench cases against tb/, written with diff -ruN from an edited copy of tb/; do not edit by hand.
diff -ruN a/tb/noc_row_bench_pkg.sv b/tb/noc_row_bench_pkg.sv
--- a/tb/noc_row_bench_pkg.sv
+++ b/tb/noc_row_bench_pkg.sv
@@ -13,6 +13,7 @@
     // Run state
     string test_name = "workload";
     int trace_link = -1;
+    bit deliveries = 1'b0;
     int max_errors = 25;
     int seed = 1;
     int errors = 0;
@@ -114,6 +115,33 @@
     int case_row = 3;
     longint model_count [4][8][5];
 
+    // Sink holds, and the model's latest tail and head order of chosen streams, from the case file
+    typedef struct {
+      int link;
+      int start;
+      int stop;
+    } hold_t;
+    typedef struct {
+      int tag;
+      int link;
+      int cycle;
+    } latest_t;
+    typedef struct {
+      int first;
+      int second;
+      int link;
+    } order_t;
+    hold_t case_holds[$];
+    latest_t case_latest[$];
+    order_t case_order[$];
+    longint hold_from [LINK_SLOTS];
+    longint hold_until [LINK_SLOTS];
+
+    // Anti-starvation threshold of the final drop, written into CFG bits 23:16
+    int threshold = 16;
+    // The routers' orders rank local first in the cycles where (cycle - first start-up credit) % 5 has this value
+    localparam int ORDER_PHASE = 3;
+
     // Register map
     localparam logic [11:0] CFG_ADDR = 12'h000;
     localparam logic [31:0] CFG_RESET = 32'h0000001f;
@@ -511,7 +539,7 @@
         end
         bus.out_credit_valid[link] = 1'b0;
         bus.out_credit_vc[link] = 2'($urandom_range(3, 0));
-        if (snk_hold[link]) continue;
+        if (snk_hold[link] || (bus.cycle >= hold_from[link] && bus.cycle < hold_until[link])) continue;
         pick = -1;
         for (int step = 1; step <= VCS; step++) begin
           int vc;
@@ -633,6 +661,9 @@
       end
       streams.delete();
       stream_routes.delete();
+      case_holds.delete();
+      case_latest.delete();
+      case_order.delete();
       for (int phase = 0; phase < 4; phase++)
         for (int k = 0; k < 8; k++)
           for (int p = 0; p < 5; p++) model_count[phase][k][p] = -1;
@@ -675,6 +706,24 @@
           count = $sscanf(line, "%s %d %d %d %d %d %d %d", keyword, phase, k, flits[0], flits[1], flits[2], flits[3], flits[4]);
           if (count != 8) fail($sformatf("%s: bad count line: %s", name, line));
           for (int p = 0; p < 5; p++) model_count[phase][k][p] = flits[p];
+        end else if (keyword == "hold") begin
+          hold_t hold;
+          count = $sscanf(line, "%s %s %d %d", keyword, link_text, hold.start, hold.stop);
+          hold.link = link_index(link_text);
+          if (count != 4 || hold.link < 0) fail($sformatf("%s: bad hold line: %s", name, line));
+          else case_holds.push_back(hold);
+        end else if (keyword == "latest") begin
+          latest_t latest;
+          count = $sscanf(line, "%s %d %s %d", keyword, latest.tag, link_text, latest.cycle);
+          latest.link = link_index(link_text);
+          if (count != 4 || latest.link < 0) fail($sformatf("%s: bad latest line: %s", name, line));
+          else case_latest.push_back(latest);
+        end else if (keyword == "before") begin
+          order_t order;
+          count = $sscanf(line, "%s %d %d %s", keyword, order.first, order.second, link_text);
+          order.link = link_index(link_text);
+          if (count != 4 || order.link < 0) fail($sformatf("%s: bad before line: %s", name, line));
+          else case_order.push_back(order);
         end else if (keyword == "end") begin
           break;
         end else begin
@@ -842,6 +891,18 @@
       end
     endtask
 
+    // Print every delivery of the current epoch, for comparing a run with the reference model's timeline
+    function void report_deliveries(longint origin);
+      if (!deliveries) return;
+      foreach (packets[id]) begin
+        if (packets[id].epoch != epoch) continue;
+        for (int link = 0; link < link_count; link++)
+          if (packets[id].route.outputs[link])
+            $display("delivery %0d %0d %s %0d %0d %0d %0d", id, packets[id].tag, link_name(link), packets[id].head_in - origin,
+                     packets[id].tail_in - origin, packets[id].head_out[link] - origin, packets[id].tail_out[link] - origin);
+      end
+    endfunction
+
     function void report_missing();
       int shown;
       shown = 0;
@@ -910,6 +971,8 @@
         window_flits[link] = 0;
         first_flit[link] = -1;
         snk_hold[link] = 1'b0;
+        hold_from[link] = -1;
+        hold_until[link] = -1;
         for (int vc = 0; vc < VCS; vc++) snk_budget[link][vc] = -1;
       end
       for (int k = 0; k < 8; k++)
@@ -1196,6 +1259,7 @@
         if (start_phase(phase, started) == 0) continue;
         $display("collision: phase %0d started", phase);
         wait_drain(7000);
+        report_deliveries(started);
         foreach (packets[id]) begin
           Packet packet;
           packet = packets[id];
@@ -2146,6 +2210,247 @@
       check_idle_credits();
     endtask
 
+    // Write the anti-starvation threshold into CFG bits 23:16, and let it reach every router
+    task write_threshold();
+      logic [31:0] value;
+      if (threshold < 0 || threshold > 255) begin
+        fail($sformatf("threshold %0d is outside 0 to 255", threshold));
+        return;
+      end
+      value = CFG_RESET | (32'(threshold) << 16);
+      reg_write(CFG_ADDR, value);
+      reg_expect(CFG_ADDR, value, "CFG with the threshold");
+      wait_cycles(20);
+      $display("cycle %0d: threshold %0d written into CFG (%h)", bus.cycle, threshold, value);
+    endtask
+
+    // First cycle ten or more cycles ahead in which both orders of an idle router rank local first, as at the
+    // model's cycle 0. Traffic that meets in one router depends on where its orders stand, so every case starts there.
+    // The routers leave reset together, so their first start-up credit marks the phase of their orders.
+    function longint aligned_start();
+      longint start;
+      start = bus.cycle + 10;
+      if (first_credit[0] < 0) fail("no start-up credit seen before the case");
+      while ((start - first_credit[0]) % 5 != ORDER_PHASE) start++;
+      $display("cycle %0d: reset released at cycle %0d, first credit at cycle %0d, case starts at cycle %0d", bus.cycle,
+               release_cycle, first_credit[0], start);
+      return start;
+    endfunction
+
+    // Outputs that a stream's head needs at the router it enters, which its reservation would take
+    function int entry_branches(int tag);
+      int column;
+      column = link_column(streams[tag].input_link);
+      return $countones(stream_routes[tag].used[5 * column +: 5]);
+    endfunction
+
+    // Outputs that the case's reservation takes: the branches of its single multicast packet
+    function int reserved_outputs();
+      int most;
+      most = 0;
+      foreach (streams[tag])
+        if (streams[tag].count == 1 && entry_branches(tag) > most) most = entry_branches(tag);
+      return most;
+    endfunction
+
+    // A tail's bound is that of +test=collision, plus the threshold and 20 cycles for each output the reservation takes
+    function longint reservation_bound(Packet packet, int link, int level, int taken);
+      return packet.tail_in + HOP_CYCLES * packet.route.hops[link] + 20 + level + 20 * taken;
+    endfunction
+
+    // Every single-packet stream's tails leave within the bound
+    function void check_reservation_bounds(longint started);
+      int taken;
+      taken = reserved_outputs();
+      $display("packet  input     output    tail in  tail out  bound  head wait");
+      foreach (packets[id]) begin
+        Packet packet;
+        packet = packets[id];
+        if (packet.epoch != epoch || streams[packet.tag].count != 1) continue;
+        for (int link = 0; link < link_count; link++) begin
+          longint bound;
+          if (!packet.route.outputs[link]) continue;
+          bound = reservation_bound(packet, link, threshold, taken);
+          $display("%6d  %-8s  %-8s  %7d  %8d  %5d  %9d", id, link_name(packet.input_link), link_name(link),
+                   packet.tail_in - started, packet.tail_out[link] - started, bound - started,
+                   packet.head_out[link] - packet.head_in - HOP_CYCLES * packet.route.hops[link]);
+          if (packet.tail_out[link] > bound)
+            fail($sformatf("packet %0d (stream %0d) tail left %s_out at %0d, %0d cycles after the bound (threshold %0d, %0d outputs reserved)",
+                           id, packet.tag, link_name(link), packet.tail_out[link], packet.tail_out[link] - bound, threshold, taken));
+        end
+      end
+    endfunction
+
+    // The multicast head at local3 between crossing west-east streams, which the base design leaves waiting until a
+    // stream ends (design review R11). With a threshold the reservation takes east and west and the tails leave within
+    // the bound, and the head is allocated only after it has waited threshold cycles, because the streams give it no
+    // cycle in which it can request. At threshold 0 it must still wait past the bound of the largest threshold. At 255
+    // a second multicast follows on local3's other class 0 VC and starts to starve while the first holds the
+    // reservation, so it takes the reservation after the first and is bounded the same way.
+    task test_starvation();
+      string case_name;
+      longint started;
+      int taken;
+      int multicast;
+      watchdog_cycles = 9000;
+      case_name = "tests/cases/allocation_stall.txt";
+      void'($value$plusargs("case=%s", case_name));
+      load_case(case_name);
+      delay_min = 1;
+      delay_max = 1;
+      write_threshold();
+      wait_startup();
+      started = aligned_start();
+      void'(start_phase(0, started));
+      multicast = -1;
+      foreach (streams[tag]) if (streams[tag].count == 1 && entry_branches(tag) > 1) multicast = tag;
+      if (threshold == 255 && multicast >= 0) begin
+        Packet second;
+        second = new_packet(streams[multicast].input_link, streams[multicast].destination, 5, 0, 1,
+                            started + streams[multicast].start, null);
+        second.tag = multicast;
+        $display("starvation: packet %0d follows the multicast of stream %0d on %s VC 1", second.id, multicast,
+                 link_name(second.input_link));
+      end
+      $display("starvation: threshold %0d, traffic started at cycle %0d", threshold, started);
+      wait_drain(7000);
+      report_deliveries(started);
+      taken = reserved_outputs();
+      if (taken < 2) fail($sformatf("%s holds no single multicast packet with two branches or more", case_name));
+      if (threshold > 0) check_reservation_bounds(started);
+      foreach (packets[id]) begin
+        Packet packet;
+        packet = packets[id];
+        if (packet.epoch != epoch || streams[packet.tag].count != 1) continue;
+        for (int link = 0; link < link_count; link++) begin
+          longint waited;
+          if (!packet.route.outputs[link]) continue;
+          waited = packet.head_out[link] - packet.head_in - HOP_CYCLES * packet.route.hops[link];
+          $display("starvation: packet %0d head reached %s_out %0d cycles later than through idle routers", id,
+                   link_name(link), waited);
+          if (threshold > 0 && waited < threshold)
+            fail($sformatf("packet %0d head reached %s_out after waiting %0d cycles, before the threshold of %0d",
+                           id, link_name(link), waited, threshold));
+          if (threshold == 0 && packet.tail_out[link] <= reservation_bound(packet, link, 255, taken))
+            fail($sformatf("packet %0d tail left %s_out within the bound of threshold 255 with the reservation off",
+                           id, link_name(link)));
+        end
+      end
+      check_idle_credits();
+    endtask
+
+    // Multicast heads in routers 3 and 4, each needing north and the link towards the other, while packets for both
+    // north outputs fill the inputs between them and the north sinks hold their credits. Reservations that took north
+    // first would refuse the packets that free the other router's link, and neither would complete.
+    task test_reservation_crossed();
+      string case_name;
+      longint started;
+      longint opened;
+      watchdog_cycles = 6000;
+      case_name = "tests/cases/reservation_crossed.txt";
+      void'($value$plusargs("case=%s", case_name));
+      load_case(case_name);
+      delay_min = 1;
+      delay_max = 1;
+
+      // Hold sinks through a core reset, so that their outputs start at zero credits
+      foreach (case_holds[n]) if (case_holds[n].start < 0) snk_hold[case_holds[n].link] = 1'b1;
+      core_reset_cycles(20);
+      wait_cycles(100);
+      write_threshold();
+      wait_startup();
+      started = aligned_start();
+      opened = started;
+      foreach (case_holds[n]) begin
+        int link;
+        link = case_holds[n].link;
+        hold_from[link] = (case_holds[n].start < 0) ? bus.cycle : started + case_holds[n].start;
+        hold_until[link] = started + case_holds[n].stop;
+        snk_hold[link] = 1'b0;
+        if (hold_until[link] > opened) opened = hold_until[link];
+      end
+      void'(start_phase(0, started));
+      $display("reservation_crossed: threshold %0d, traffic started at cycle %0d, sinks release at cycle %0d", threshold,
+               started, opened);
+      wait_drain(3000);
+      report_deliveries(started);
+
+      // Every tail leaves within 200 cycles of the release, and each held output carries the model's flits
+      foreach (packets[id]) begin
+        if (packets[id].epoch != epoch) continue;
+        for (int link = 0; link < link_count; link++)
+          if (packets[id].route.outputs[link] && packets[id].tail_out[link] > opened + 200)
+            fail($sformatf("packet %0d tail left %s_out at %0d, %0d cycles after the release (200 at most)", id,
+                           link_name(link), packets[id].tail_out[link], packets[id].tail_out[link] - opened));
+      end
+      foreach (case_holds[n]) begin
+        int link;
+        link = case_holds[n].link;
+        $display("reservation_crossed: %s_out carried %0d flits, the model %0d", link_name(link), flits_seen[link],
+                 model_count[0][link_column(link)][link_port(link)]);
+        if (flits_seen[link] != model_count[0][link_column(link)][link_port(link)])
+          fail($sformatf("%s_out carried %0d flits, the model %0d", link_name(link), flits_seen[link],
+                         model_count[0][link_column(link)][link_port(link)]));
+      end
+      check_idle_credits();
+    endtask
+
+    // Router 3's reservation takes east while the west input ranks first in the allocation order, sends an allocated
+    // packet on east and offers a head for east. The case file gives the allocated packet's latest tail by the model,
+    // since the reservation leaves its switch grants alone, and that the refused head leaves after the reserving head.
+    task test_reservation_rank();
+      string case_name;
+      longint started;
+      watchdog_cycles = 4000;
+      case_name = "tests/cases/reservation_rank.txt";
+      void'($value$plusargs("case=%s", case_name));
+      load_case(case_name);
+      delay_min = 1;
+      delay_max = 1;
+      write_threshold();
+      wait_startup();
+
+      started = aligned_start();
+      foreach (case_holds[n]) begin
+        hold_from[case_holds[n].link] = started + case_holds[n].start;
+        hold_until[case_holds[n].link] = started + case_holds[n].stop;
+      end
+      void'(start_phase(0, started));
+      $display("reservation_rank: threshold %0d, traffic started at cycle %0d", threshold, started);
+      wait_drain(2000);
+      report_deliveries(started);
+      check_reservation_bounds(started);
+      foreach (case_latest[n]) begin
+        foreach (packets[id]) begin
+          longint tail;
+          if (packets[id].epoch != epoch || packets[id].tag != case_latest[n].tag) continue;
+          tail = packets[id].tail_out[case_latest[n].link] - started;
+          $display("reservation_rank: packet %0d (stream %0d) tail left %s_out in cycle %0d, the model's %0d", id,
+                   case_latest[n].tag, link_name(case_latest[n].link), tail, case_latest[n].cycle);
+          if (tail > case_latest[n].cycle)
+            fail($sformatf("packet %0d (stream %0d) tail left %s_out in cycle %0d, later than the model's %0d", id,
+                           case_latest[n].tag, link_name(case_latest[n].link), tail, case_latest[n].cycle));
+        end
+      end
+      foreach (case_order[n]) begin
+        longint first;
+        longint second;
+        first = -1;
+        second = -1;
+        foreach (packets[id]) begin
+          if (packets[id].epoch != epoch) continue;
+          if (packets[id].tag == case_order[n].first) first = packets[id].head_out[case_order[n].link];
+          if (packets[id].tag == case_order[n].second) second = packets[id].head_out[case_order[n].link];
+        end
+        $display("reservation_rank: stream %0d head left %s_out in cycle %0d, stream %0d head in cycle %0d", case_order[n].first,
+                 link_name(case_order[n].link), first - started, case_order[n].second, second - started);
+        if (first < 0 || second < 0 || second <= first)
+          fail($sformatf("stream %0d head left %s_out in cycle %0d, not after stream %0d head in cycle %0d", case_order[n].second,
+                         link_name(case_order[n].link), second - started, case_order[n].first, first - started));
+      end
+      check_idle_credits();
+    endtask
+
     // One step of the link agents in the middle of every cycle, with the watchdog
     function void step();
       int arrived [LINK_SLOTS];
@@ -2215,6 +2520,8 @@
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("seed=%d", seed));
       void'($value$plusargs("trace=%d", trace_link));
+      deliveries = $test$plusargs("deliveries");
+      void'($value$plusargs("threshold=%d", threshold));
       void'($value$plusargs("max_errors=%d", max_errors));
       $display("noc_row_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, bus.period_ns);
       initial_reset();
@@ -2230,6 +2537,9 @@
         "apb_reset": test_apb_reset();
         "config": test_config();
         "counters": test_counters();
+        "starvation": test_starvation();
+        "reservation_crossed": test_reservation_crossed();
+        "reservation_rank": test_reservation_rank();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       finished = 1'b1;
