Final drop's testbench cases against tb/, written with diff -ruN from an edited copy of tb/; do not edit by hand.
diff -ruN a/tb/noc_row_bench_pkg.sv b/tb/noc_row_bench_pkg.sv
--- a/tb/noc_row_bench_pkg.sv
+++ b/tb/noc_row_bench_pkg.sv
@@ -13,10 +13,12 @@
     // Run state
     string test_name = "workload";
     int trace_link = -1;
+    bit deliveries = 1'b0;
     int max_errors = 25;
     int seed = 1;
     int errors = 0;
     longint watchdog_cycles = 20000;
+    longint test_start = 0;
     longint last_progress = 0;
     bit finished = 1'b0;
 
@@ -114,6 +116,70 @@
     int case_row = 3;
     longint model_count [4][8][5];
 
+    // Sink holds, and the model's latest tail and head order of chosen streams, from the case file
+    typedef struct {
+      int link;
+      int start;
+      int stop;
+      int vcmask;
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
+    // CFG writes, resets, bounds, earliest heads and flit counts of a case
+    typedef struct {
+      int phase;
+      int cycle;
+      logic [31:0] value;
+    } write_t;
+    typedef struct {
+      int tag;
+      int start;
+      int extra;
+    } bound_t;
+    typedef struct {
+      int phase;
+      int link;
+      int start;
+      int stop;
+      int low;
+      int high;
+    } window_t;
+    typedef struct {
+      string kind;
+      int phase;
+      int cycle;
+    } event_t;
+    write_t case_writes[$];
+    event_t case_events[$];
+    bound_t case_bounds[$];
+    latest_t case_after[$];
+    window_t case_windows[$];
+
+    // Sink holds in cycles of the running case, and the exit cycles of every flit while a case records them
+    hold_t active_holds[$];
+    bit record_exits = 1'b0;
+    longint exit_cycles [LINK_SLOTS][$];
+    int writes_pending = 0;
+
+    // Anti-starvation threshold of the final drop, written into CFG bits 23:16
+    int threshold = 16;
+    // The routers' orders rank local first in the cycles where (cycle - first start-up credit) % 5 has this value
+    localparam int ORDER_PHASE = 3;
+
     // Register map
     localparam logic [11:0] CFG_ADDR = 12'h000;
     localparam logic [31:0] CFG_RESET = 32'h0000001f;
@@ -284,6 +350,7 @@
           window_class_flits[link][message_class(vc)]++;
         end
         if (track_cycles && link == track_link) tracked.push_back(bus.cycle);
+        if (record_exits) exit_cycles[link].push_back(bus.cycle);
         if (snk_avail[link][vc] <= 0) begin
           fail($sformatf("%s_out sends on VC %0d without a credit", link_name(link), vc));
         end else begin
@@ -495,6 +562,14 @@
       end
     endfunction
 
+    function bit vc_held(int link, int vc);
+      foreach (active_holds[n])
+        if (active_holds[n].link == link && active_holds[n].vcmask[vc] && bus.cycle >= active_holds[n].start &&
+            bus.cycle < active_holds[n].stop)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
     // Return credits as a receiver, one per cycle, round robin over owed VCs
     function void drive_sink_credits();
       if (startup_at >= 0 && bus.cycle >= startup_at) begin
@@ -511,12 +586,12 @@
         end
         bus.out_credit_valid[link] = 1'b0;
         bus.out_credit_vc[link] = 2'($urandom_range(3, 0));
-        if (snk_hold[link]) continue;
+        if (snk_hold[link] || (bus.cycle >= hold_from[link] && bus.cycle < hold_until[link])) continue;
         pick = -1;
         for (int step = 1; step <= VCS; step++) begin
           int vc;
           vc = (snk_rr[link] + step) % VCS;
-          if (pick < 0 && snk_owed[link][vc] > 0 && snk_budget[link][vc] != 0) pick = vc;
+          if (pick < 0 && snk_owed[link][vc] > 0 && snk_budget[link][vc] != 0 && !vc_held(link, vc)) pick = vc;
         end
         if (pick < 0) continue;
         snk_rr[link] = pick;
@@ -619,6 +694,20 @@
       end
     endfunction
 
+    function int word_count(string line);
+      int count;
+      bit inside_word;
+      count = 0;
+      inside_word = 1'b0;
+      for (int n = 0; n < line.len(); n++) begin
+        bit blank;
+        blank = line[n] == " " || line[n] == "\t" || line[n] == "\n";
+        if (!blank && !inside_word) count++;
+        inside_word = !blank;
+      end
+      return count;
+    endfunction
+
     // Read a case file written by the reference model
     task load_case(string name);
       int fd;
@@ -633,6 +722,14 @@
       end
       streams.delete();
       stream_routes.delete();
+      case_holds.delete();
+      case_latest.delete();
+      case_order.delete();
+      case_writes.delete();
+      case_events.delete();
+      case_bounds.delete();
+      case_after.delete();
+      case_windows.delete();
       for (int phase = 0; phase < 4; phase++)
         for (int k = 0; k < 8; k++)
           for (int p = 0; p < 5; p++) model_count[phase][k][p] = -1;
@@ -675,6 +772,57 @@
           count = $sscanf(line, "%s %d %d %d %d %d %d %d", keyword, phase, k, flits[0], flits[1], flits[2], flits[3], flits[4]);
           if (count != 8) fail($sformatf("%s: bad count line: %s", name, line));
           for (int p = 0; p < 5; p++) model_count[phase][k][p] = flits[p];
+        end else if (keyword == "hold") begin
+          hold_t hold;
+          // A fifth word holds only the VCs of its mask
+          hold.vcmask = 4'hf;
+          if (word_count(line) == 5)
+            count = $sscanf(line, "%s %s %d %d %h", keyword, link_text, hold.start, hold.stop, hold.vcmask) - 1;
+          else
+            count = $sscanf(line, "%s %s %d %d", keyword, link_text, hold.start, hold.stop);
+          hold.link = link_index(link_text);
+          if (count != 4 || hold.link < 0) fail($sformatf("%s: bad hold line: %s", name, line));
+          else case_holds.push_back(hold);
+        end else if (keyword == "write") begin
+          write_t write;
+          count = $sscanf(line, "%s %d %d %h", keyword, write.phase, write.cycle, write.value);
+          if (count != 4) fail($sformatf("%s: bad write line: %s", name, line));
+          else case_writes.push_back(write);
+        end else if (keyword == "reset" || keyword == "apb_reset") begin
+          event_t event_line;
+          count = $sscanf(line, "%s %d %d", event_line.kind, event_line.phase, event_line.cycle);
+          if (count != 3) fail($sformatf("%s: bad %s line: %s", name, keyword, line));
+          else case_events.push_back(event_line);
+        end else if (keyword == "bound") begin
+          bound_t bound;
+          count = $sscanf(line, "%s %d %d %d", keyword, bound.tag, bound.start, bound.extra);
+          if (count != 4) fail($sformatf("%s: bad bound line: %s", name, line));
+          else case_bounds.push_back(bound);
+        end else if (keyword == "after") begin
+          latest_t after;
+          count = $sscanf(line, "%s %d %s %d", keyword, after.tag, link_text, after.cycle);
+          after.link = link_index(link_text);
+          if (count != 4 || after.link < 0) fail($sformatf("%s: bad after line: %s", name, line));
+          else case_after.push_back(after);
+        end else if (keyword == "flits") begin
+          window_t window;
+          count = $sscanf(line, "%s %d %s %d %d %d %d", keyword, window.phase, link_text, window.start, window.stop,
+                          window.low, window.high);
+          window.link = link_index(link_text);
+          if (count != 7 || window.link < 0) fail($sformatf("%s: bad flits line: %s", name, line));
+          else case_windows.push_back(window);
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
@@ -842,6 +990,18 @@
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
@@ -910,6 +1070,8 @@
         window_flits[link] = 0;
         first_flit[link] = -1;
         snk_hold[link] = 1'b0;
+        hold_from[link] = -1;
+        hold_until[link] = -1;
         for (int vc = 0; vc < VCS; vc++) snk_budget[link][vc] = -1;
       end
       for (int k = 0; k < 8; k++)
@@ -1145,6 +1307,7 @@
       snk_hold[(seed + 3) % 8] = 1'b0;
       snk_hold[16 + (seed + 5) % 8] = 1'b0;
       wait_drain(6000);
+      while (bus.cycle <= noise_end) clk_fall();
       check_idle_credits();
       if (zero_credit_stalls == 0) fail("random: no source ever waited for a credit");
       $display("random: %0d source-cycles waited on zero credits", zero_credit_stalls);
@@ -1196,6 +1359,7 @@
         if (start_phase(phase, started) == 0) continue;
         $display("collision: phase %0d started", phase);
         wait_drain(7000);
+        report_deliveries(started);
         foreach (packets[id]) begin
           Packet packet;
           packet = packets[id];
@@ -2146,11 +2310,564 @@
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
+    // reservation, so it takes the reservation after the first and is bounded the same way. A wait count that wraps
+    // would make it lose that turn, but it is then allocated by an ordinary request within the same bound, so the
+    // run does not catch such a count.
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
+    // Hold the sinks that a case holds from reset through a core reset, with no credit returned on the held VCs
+    task reset_with_holds();
+      bit from_reset;
+      from_reset = 1'b0;
+      foreach (case_holds[n]) begin
+        if (case_holds[n].start >= 0) continue;
+        from_reset = 1'b1;
+        for (int vc = 0; vc < VCS; vc++)
+          if (case_holds[n].vcmask[vc]) snk_budget[case_holds[n].link][vc] = 0;
+      end
+      if (!from_reset) return;
+      core_reset_cycles(20);
+      wait_cycles(100);
+    endtask
+
+    // Place the case's holds in bus cycles; a hold from reset goes on from now
+    function void start_holds(longint started);
+      active_holds.delete();
+      foreach (case_holds[n]) begin
+        hold_t hold;
+        hold = case_holds[n];
+        hold.start = (hold.start < 0) ? int'(bus.cycle) : int'(started) + hold.start;
+        hold.stop = int'(started) + hold.stop;
+        active_holds.push_back(hold);
+        for (int vc = 0; vc < VCS; vc++)
+          if (hold.vcmask[vc]) snk_budget[hold.link][vc] = -1;
+        $display("cycle %0d: %s_out VCs %b held from cycle %0d to %0d", bus.cycle, link_name(hold.link), 4'(hold.vcmask),
+                 hold.start, hold.stop);
+      end
+    endfunction
+
+    function void stop_holds();
+      active_holds.delete();
+      for (int link = 0; link < link_count; link++)
+        for (int vc = 0; vc < VCS; vc++) snk_budget[link][vc] = -1;
+    endfunction
+
+    // Write CFG as a phase of the case asks before its traffic starts
+    task configure_before(int phase);
+      foreach (case_writes[n]) begin
+        if (case_writes[n].phase != phase || case_writes[n].cycle >= 0) continue;
+        reg_write(CFG_ADDR, case_writes[n].value);
+        reg_expect(CFG_ADDR, case_writes[n].value, "CFG before the case");
+        $display("cycle %0d: CFG %h written before phase %0d", bus.cycle, case_writes[n].value, phase);
+      end
+      wait_cycles(20);
+    endtask
+
+    // Start each CFG write of a phase in its cycle of the case. The writes run one after another, and one that
+    // would start more than ten cycles late would move the traffic that the model timed, so that fails.
+    task configure_during(int phase, longint started, int skipped);
+      foreach (case_writes[n]) begin
+        longint due;
+        if (case_writes[n].phase != phase || case_writes[n].cycle < 0 || case_writes[n].cycle == skipped) continue;
+        due = started + case_writes[n].cycle;
+        if (bus.cycle > due + 10)
+          fail($sformatf("CFG write %h due in cycle %0d of the case starts %0d cycles late", case_writes[n].value,
+                         case_writes[n].cycle, bus.cycle - due));
+        while (bus.cycle < due) clk_fall();
+        reg_write(CFG_ADDR, case_writes[n].value);
+        $display("cycle %0d: CFG %h written, transfer from cycle %0d to %0d of the case", bus.cycle, case_writes[n].value,
+                 apb_setup_cycle - started, apb_done_cycle - started);
+      end
+      writes_pending = 0;
+    endtask
+
+    // Check a phase's bounds, head orders, latest tails, earliest heads and flit counts at the pins. Bounds that
+    // count from cycle moved_from of the phase or later count from shift cycles later.
+    function void check_case(int phase, longint started, int moved_from, longint shift);
+      int seen;
+      $display("packet  stream  output    tail in  tail out  bound");
+      foreach (case_bounds[n]) begin
+        seen = 0;
+        foreach (packets[id]) begin
+          Packet packet;
+          packet = packets[id];
+          if (packet.epoch != epoch || packet.phase != phase || packet.tag != case_bounds[n].tag) continue;
+          seen++;
+          for (int link = 0; link < link_count; link++) begin
+            longint from;
+            longint bound;
+            if (!packet.route.outputs[link]) continue;
+            from = started + case_bounds[n].start;
+            if (case_bounds[n].start >= moved_from) from += shift;
+            bound = (packet.tail_in > from ? packet.tail_in : from) + HOP_CYCLES * packet.route.hops[link] + 20 +
+                    case_bounds[n].extra;
+            $display("%6d  %6d  %-8s  %7d  %8d  %5d", id, packet.tag, link_name(link), packet.tail_in - started,
+                     packet.tail_out[link] - started, bound - started);
+            if (packet.tail_out[link] < 0 || packet.tail_out[link] > bound)
+              fail($sformatf("packet %0d (stream %0d) tail left %s_out in cycle %0d of the case, bound %0d", id, packet.tag,
+                             link_name(link), packet.tail_out[link] - started, bound - started));
+          end
+        end
+        if (seen == 0 && stream_in_phase(case_bounds[n].tag, phase))
+          fail($sformatf("bound of stream %0d: no packet of the stream was sent", case_bounds[n].tag));
+      end
+      foreach (case_after[n]) begin
+        if (!stream_in_phase(case_after[n].tag, phase)) continue;
+        foreach (packets[id]) begin
+          longint head;
+          if (packets[id].epoch != epoch || packets[id].tag != case_after[n].tag) continue;
+          head = packets[id].head_out[case_after[n].link] - started;
+          $display("%s: packet %0d (stream %0d) head left %s_out in cycle %0d, not before %0d", test_name, id,
+                   case_after[n].tag, link_name(case_after[n].link), head, case_after[n].cycle);
+          if (head < case_after[n].cycle)
+            fail($sformatf("packet %0d (stream %0d) head left %s_out in cycle %0d of the case, before cycle %0d", id,
+                           case_after[n].tag, link_name(case_after[n].link), head, case_after[n].cycle));
+        end
+      end
+      check_latest(phase, started);
+      check_order(phase, started);
+      foreach (case_windows[n]) begin
+        int count;
+        if (case_windows[n].phase != phase) continue;
+        count = 0;
+        foreach (exit_cycles[case_windows[n].link][c])
+          if (exit_cycles[case_windows[n].link][c] >= started + case_windows[n].start &&
+              exit_cycles[case_windows[n].link][c] < started + case_windows[n].stop)
+            count++;
+        $display("%s: %s_out carried %0d flits in cycles %0d to %0d of the case, %0d to %0d expected", test_name,
+                 link_name(case_windows[n].link), count, case_windows[n].start, case_windows[n].stop - 1,
+                 case_windows[n].low, case_windows[n].high);
+        if (count < case_windows[n].low || count > case_windows[n].high)
+          fail($sformatf("%s_out carried %0d flits in cycles %0d to %0d of the case, %0d to %0d expected",
+                         link_name(case_windows[n].link), count, case_windows[n].start, case_windows[n].stop - 1,
+                         case_windows[n].low, case_windows[n].high));
+      end
+    endfunction
+
+    function bit stream_in_phase(int tag, int phase);
+      return tag >= 0 && tag < streams.size() && streams[tag].phase == phase;
+    endfunction
+
+    // Tails of chosen streams leave no later than the model's cycle
+    function void check_latest(int phase, longint started);
+      foreach (case_latest[n]) begin
+        if (!stream_in_phase(case_latest[n].tag, phase)) continue;
+        foreach (packets[id]) begin
+          longint tail;
+          if (packets[id].epoch != epoch || packets[id].tag != case_latest[n].tag) continue;
+          tail = packets[id].tail_out[case_latest[n].link] - started;
+          $display("%s: packet %0d (stream %0d) tail left %s_out in cycle %0d, the model's %0d", test_name, id,
+                   case_latest[n].tag, link_name(case_latest[n].link), tail, case_latest[n].cycle);
+          if (tail < 0 || tail > case_latest[n].cycle)
+            fail($sformatf("packet %0d (stream %0d) tail left %s_out in cycle %0d, later than the model's %0d", id,
+                           case_latest[n].tag, link_name(case_latest[n].link), tail, case_latest[n].cycle));
+        end
+      end
+    endfunction
+
+    // Heads of one stream leave a link before the heads of another
+    function void check_order(int phase, longint started);
+      foreach (case_order[n]) begin
+        longint first;
+        longint second;
+        if (!stream_in_phase(case_order[n].first, phase)) continue;
+        first = -1;
+        second = -1;
+        foreach (packets[id]) begin
+          if (packets[id].epoch != epoch) continue;
+          if (packets[id].tag == case_order[n].first) first = packets[id].head_out[case_order[n].link];
+          if (packets[id].tag == case_order[n].second) second = packets[id].head_out[case_order[n].link];
+        end
+        $display("%s: stream %0d head left %s_out in cycle %0d, stream %0d head in cycle %0d", test_name,
+                 case_order[n].first, link_name(case_order[n].link), first - started, case_order[n].second, second - started);
+        if (first < 0 || second < 0 || second <= first)
+          fail($sformatf("stream %0d head left %s_out in cycle %0d, not after stream %0d head in cycle %0d",
+                         case_order[n].second, link_name(case_order[n].link), second - started, case_order[n].first,
+                         first - started));
+      end
+    endfunction
+
+    // Run phase 0 of a drop case: its holds, its CFG writes before and during the traffic, and its checks
+    task test_reservation_case(string default_name);
+      string case_name;
+      longint started;
+      watchdog_cycles = 9000;
+      case_name = default_name;
+      void'($value$plusargs("case=%s", case_name));
+      load_case(case_name);
+      delay_min = 1;
+      delay_max = 1;
+      reset_with_holds();
+      configure_before(0);
+      wait_startup();
+      started = aligned_start();
+      start_holds(started);
+      for (int link = 0; link < link_count; link++) exit_cycles[link].delete();
+      record_exits = 1'b1;
+      writes_pending = 1;
+      fork
+        configure_during(0, started, -1);
+      join_none
+      void'(start_phase(0, started));
+      $display("%s: traffic started at cycle %0d", test_name, started);
+      wait_drain(5000);
+      while (writes_pending) clk_fall();
+      report_deliveries(started);
+      check_case(0, started, 0, 0);
+      record_exits = 1'b0;
+      stop_holds();
+      check_idle_credits();
+    endtask
+
+    // A core reset while a reservation holds east and west at router 3 (phase 0), then traffic through those outputs
+    // at the reset value of the threshold and a threshold write (phase 1), then presetn alone during a threshold
+    // write (phase 2). The case gives the cycle of the rst_n pulse and of the write that presetn meets.
+    task test_reservation_reset();
+      string case_name;
+      longint started;
+      longint shift;
+      int pulse;
+      int met;
+      logic [31:0] value;
+      logic [31:0] data;
+      watchdog_cycles = 12000;
+      case_name = "tests/cases/reservation_reset.txt";
+      void'($value$plusargs("case=%s", case_name));
+      load_case(case_name);
+      delay_min = 1;
+      delay_max = 1;
+      pulse = -1;
+      met = -1;
+      foreach (case_events[n]) begin
+        if (case_events[n].kind == "reset" && case_events[n].phase == 0) pulse = case_events[n].cycle;
+        if (case_events[n].kind == "apb_reset" && case_events[n].phase == 2) met = case_events[n].cycle;
+      end
+      value = '0;
+      foreach (case_writes[n]) if (case_writes[n].phase == 2 && case_writes[n].cycle == met) value = case_writes[n].value;
+      if (pulse < 0 || met < 0 || value == '0) begin
+        fail($sformatf("%s gives no rst_n pulse in phase 0 or no CFG write for presetn in phase 2", case_name));
+        return;
+      end
+
+      // Reserve east and west at router 3, and pulse rst_n while the reservation waits for north
+      reset_with_holds();
+      configure_before(0);
+      wait_startup();
+      started = aligned_start();
+      start_holds(started);
+      void'(start_phase(0, started));
+      while (bus.cycle < started + pulse) clk_fall();
+      $display("reservation_reset: rst_n falls in cycle %0d of phase 0 with %0d deliveries outstanding", bus.cycle - started,
+               outstanding);
+      core_reset_cycles(20);
+      stop_holds();
+      wait_cycles(100);
+      reg_expect(CFG_ADDR, CFG_RESET, "CFG after rst_n during a reservation");
+      wait_startup();
+      check_idle_credits();
+
+      // Send through the outputs that the reservation held, then write the threshold
+      configure_before(1);
+      started = aligned_start();
+      for (int link = 0; link < link_count; link++) exit_cycles[link].delete();
+      record_exits = 1'b1;
+      writes_pending = 1;
+      fork
+        configure_during(1, started, -1);
+      join_none
+      void'(start_phase(1, started));
+      $display("reservation_reset: phase 1 started at cycle %0d", started);
+      wait_drain(3000);
+      while (writes_pending) clk_fall();
+      report_deliveries(started);
+      check_case(1, started, 0, 0);
+      check_idle_credits();
+
+      // Pulse presetn during the threshold write, read CFG first after it, and write again if the write was lost.
+      // A core reset ahead of the phase puts the routers' orders where the model starts them.
+      core_reset_cycles(20);
+      wait_cycles(100);
+      configure_before(2);
+      wait_startup();
+      started = aligned_start();
+      void'(start_phase(2, started));
+      $display("reservation_reset: phase 2 started at cycle %0d", started);
+      while (bus.cycle < started + met) clk_fall();
+      fork
+        apb_transfer(1'b1, CFG_ADDR, value);
+        begin
+          wait (bus.apb_psel == 1'b1);
+          pclk_rise();
+          #(3.0);
+          bus.presetn = 1'b0;
+          repeat (3) pclk_rise();
+          #(2.0);
+          bus.presetn = 1'b1;
+        end
+      join
+      if (!apb_aborted) fail("the CFG write was not cut short by presetn");
+      reg_read(CFG_ADDR, data);
+      shift = 0;
+      if (data === value) begin
+        $display("reservation_reset: the CFG write that presetn met was carried out (CFG %h)", data);
+      end else if (data === CFG_RESET) begin
+        shift = bus.cycle - (started + met);
+        reg_write(CFG_ADDR, value);
+        $display("reservation_reset: the CFG write that presetn met was lost; written again %0d cycles later", shift);
+      end else begin
+        fail($sformatf("CFG reads %h after presetn met a write of %h", data, value));
+      end
+      wait_drain(3000);
+      report_deliveries(started);
+      check_case(2, started, met, shift);
+      record_exits = 1'b0;
+      reg_write(CFG_ADDR, CFG_RESET);
+      check_idle_credits();
+    endtask
+
     // One step of the link agents in the middle of every cycle, with the watchdog
     function void step();
       int arrived [LINK_SLOTS];
-      if (!finished && bus.cycle > watchdog_cycles) begin
-        fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
+      if (!finished && bus.cycle - test_start > watchdog_cycles) begin
+        fail($sformatf("watchdog: %s exceeded %0d cycles", test_name, watchdog_cycles));
         finish_run();
       end
       if (!finished && outstanding > 0 && bus.cycle - last_progress > 3000) begin
@@ -2211,14 +2928,61 @@
       $finish;
     endfunction
 
-    task run();
-      void'($value$plusargs("test=%s", test_name));
-      void'($value$plusargs("seed=%d", seed));
-      void'($value$plusargs("trace=%d", trace_link));
-      void'($value$plusargs("max_errors=%d", max_errors));
-      $display("noc_row_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, bus.period_ns);
-      initial_reset();
-      case (test_name)
+    // Bench state that a test may leave changed, restored for the next test of a sequence
+    function void clear_bench();
+      packets.delete();
+      streams.delete();
+      stream_routes.delete();
+      case_holds.delete();
+      case_latest.delete();
+      case_order.delete();
+      tracked.delete();
+      track_cycles = 1'b0;
+      src_interleave = 1'b0;
+      src_rate = 100;
+      junk_enable = 1'b0;
+      junk_count = 0;
+      zero_credit_stalls = 0;
+      rotation_checked = 0;
+      delay_min = 1;
+      delay_max = 1;
+      window_start = -1;
+      window_end = -1;
+      case_row = 3;
+      for (int link = 0; link < link_count; link++) begin
+        startup_watch[link] = 1'b0;
+        window_flits[link] = 0;
+        first_flit[link] = -1;
+        snk_hold[link] = 1'b0;
+        hold_from[link] = -1;
+        hold_until[link] = -1;
+        for (int vc = 0; vc < VCS; vc++) snk_budget[link][vc] = -1;
+      end
+    endfunction
+
+    // Reset both domains between the tests of a sequence, with the strap back at row 3
+    task full_reset();
+      test_start = bus.cycle;
+      clk_fall();
+      #(0.7 * bus.period_ns);
+      bus.rst_n = 1'b0;
+      bus.presetn = 1'b0;
+      reset_fall_time.push_back($realtime);
+      repeat (4) clk_fall();
+      clear_bench();
+      bus.row_id = 3'd3;
+      bus.test_mode = 1'b0;
+      bus.copy_step_ns = 0.1;
+      repeat (36) clk_fall();
+      bus.presetn = 1'b1;
+      #(bus.period_ns / 4.0);
+      bus.rst_n = 1'b1;
+      reset_rise_time.push_back($realtime);
+      repeat (100) clk_fall();
+    endtask
+
+    task run_test(string name);
+      case (name)
         "workload": test_workload();
         "latency": test_latency();
         "random": test_random();
@@ -2230,11 +2994,87 @@
         "apb_reset": test_apb_reset();
         "config": test_config();
         "counters": test_counters();
-        default: fail($sformatf("unknown test %s", test_name));
+        "starvation": test_starvation();
+        "reservation_crossed": test_reservation_crossed();
+        "reservation_rank": test_reservation_rank();
+        "reservation_classes": test_reservation_case("tests/cases/reservation_classes.txt");
+        "reservation_exit": test_reservation_case("tests/cases/reservation_exit.txt");
+        "reservation_config": test_reservation_case("tests/cases/reservation_config.txt");
+        "reservation_reset": test_reservation_reset();
+        default: fail($sformatf("unknown test %s", name));
       endcase
+    endtask
+
+    // Split a comma-separated plusarg value
+    function void split_list(string text, ref string items[$]);
+      int first;
+      first = 0;
+      for (int n = 0; n <= text.len(); n++) begin
+        if (n < text.len() && text[n] != ",") continue;
+        if (n > first) items.push_back(text.substr(first, n - 1));
+        first = n + 1;
+      end
+    endfunction
+
+    // Run one test, or a sequence of tests given by +tests, each from a full reset with its own verdict line.
+    // +thresholds repeats the starvation test once for each threshold in its list.
+    task run();
+      string list;
+      string names [$];
+      string levels [$];
+      string plan [$];
+      int thresholds [$];
+      int failed;
+      void'($value$plusargs("test=%s", test_name));
+      void'($value$plusargs("seed=%d", seed));
+      void'($value$plusargs("trace=%d", trace_link));
+      deliveries = $test$plusargs("deliveries");
+      void'($value$plusargs("threshold=%d", threshold));
+      void'($value$plusargs("max_errors=%d", max_errors));
+      if ($value$plusargs("tests=%s", list)) split_list(list, names);
+      else names.push_back(test_name);
+      if ($value$plusargs("thresholds=%s", list)) split_list(list, levels);
+      foreach (names[n]) begin
+        if (names[n] == "starvation" && levels.size() > 0) begin
+          foreach (levels[t]) begin
+            plan.push_back(names[n]);
+            thresholds.push_back(levels[t].atoi());
+          end
+        end else begin
+          plan.push_back(names[n]);
+          thresholds.push_back(threshold);
+        end
+      end
+      $display("noc_row_tb: %0d test%s, seed %0d, clk period %0.3f ns", plan.size(), plan.size() == 1 ? "" : "s",
+               seed, bus.period_ns);
+      initial_reset();
+      failed = 0;
+      foreach (plan[n]) begin
+        int errors_before;
+        string label;
+        if (n > 0) full_reset();
+        test_name = plan[n];
+        threshold = thresholds[n];
+        if (test_name inside {"starvation", "reservation_crossed", "reservation_rank"})
+          label = $sformatf("%s threshold=%0d", test_name, threshold);
+        else if (test_name.substr(0, 10) == "reservation")
+          label = test_name;
+        else
+          label = $sformatf("%s seed=%0d", test_name, seed);
+        errors_before = errors;
+        $display("cycle %0d: TEST %s started", bus.cycle, label);
+        run_test(test_name);
+        $display("cycle %0d: %0d heads checked against the VC rotation after an idle spell", bus.cycle, rotation_checked);
+        $display("cycle %0d: %0d packets, %0d errors", bus.cycle, packets.size(), errors - errors_before);
+        if (errors == errors_before) begin
+          $display("TEST %s PASS", label);
+        end else begin
+          $display("TEST %s FAIL (%0d errors)", label, errors - errors_before);
+          failed++;
+        end
+      end
       finished = 1'b1;
-      $display("cycle %0d: %0d heads checked against the VC rotation after an idle spell", bus.cycle, rotation_checked);
-      $display("cycle %0d: %0d packets, %0d errors", bus.cycle, packets.size(), errors);
+      if (plan.size() > 1) $display("%0d of %0d tests passed", plan.size() - failed, plan.size());
       if (errors == 0) $display("BENCH PASS");
       else $display("BENCH FAIL (%0d errors)", errors);
       $finish;
