// Row testbench agents, scoreboard and tests
`timescale 1ns/1ps
package noc_row_bench_pkg;
  import noc_row_tb_pkg::*;

  class RowBench;
    virtual noc_row_tb_if bus;

    // Loop bounds kept in variables, so the simulator does not unroll the large loops
    int link_count = LINKS;
    int bit_count = DEST_BITS;

    // Run state
    string test_name = "workload";
    int trace_link = -1;
    int max_errors = 25;
    int seed = 1;
    int errors = 0;
    longint watchdog_cycles = 20000;
    longint last_progress = 0;
    bit finished = 1'b0;

    // Scoreboard
    Packet packets[$];
    int epoch = 0;
    int outstanding = 0;
    int last_seq [LINK_SLOTS][LINK_SLOTS][VCS];
    longint flits_seen [LINK_SLOTS];
    longint window_flits [LINK_SLOTS];
    longint window_class_flits [LINK_SLOTS][2];
    longint window_start = -1;
    longint window_end = -1;
    longint first_flit [LINK_SLOTS];
    longint router_flits [8][5];
    bit track_cycles = 1'b0;
    int track_link = 0;
    longint tracked[$];

    // Reset tracking
    bit agents_reset = 1'b1;
    longint reset_fall_cycle = 0;
    longint release_cycle = 0;
    int quiet_margin = 8;
    realtime reset_fall_time[$];
    realtime reset_rise_time[$];

    // Sources on the block inputs
    int src_credit [LINK_SLOTS][VCS];
    int src_active [LINK_SLOTS][VCS];
    int src_queue [LINK_SLOTS][$];
    int src_seq [LINK_SLOTS];
    bit src_interleave = 1'b0;
    int src_rate = 100;
    bit junk_enable = 1'b0;
    int junk_count = 0;
    longint zero_credit_stalls = 0;
    longint flits_sent = 0;
    longint flits_received = 0;
    longint credits_taken = 0;
    longint first_credit [LINK_SLOTS];

    // Start-up credit order on idle inputs
    bit startup_watch [LINK_SLOTS];
    int startup_credits [LINK_SLOTS];
    int startup_last_vc [LINK_SLOTS];
    longint startup_last_cycle [LINK_SLOTS];

    // Sinks on the block outputs
    int snk_avail [LINK_SLOTS][VCS];
    int snk_open [LINK_SLOTS][VCS];
    int snk_count [LINK_SLOTS][VCS];
    int snk_owed [LINK_SLOTS][VCS];
    longint snk_due [LINK_SLOTS][$];
    int snk_due_vc [LINK_SLOTS][$];
    int snk_rr [LINK_SLOTS];
    bit snk_hold [LINK_SLOTS];
    int snk_budget [LINK_SLOTS][VCS];
    int delay_min = 1;
    int delay_max = 1;
    longint startup_at = -1;

    // Idle data of each output link, and the current unbroken run of flits on it
    longint out_last_cycle [LINK_SLOTS];
    longint out_run_start [LINK_SLOTS];
    bit out_seen [LINK_SLOTS];
    logic [127:0] out_last [LINK_SLOTS];

    // VC rotation of each output and class. A head is checked only where the bench knows which VC its output
    // allocated last, which holds when no other head of the class for that output could have been allocated
    // in between (none was in the block when the earlier head left, and none overtook it).
    int rotation_last [LINK_SLOTS][2];
    bit rotation_known [LINK_SLOTS][2];
    longint rotation_idle [LINK_SLOTS][2];
    int rotation_pending [LINK_SLOTS][2][$];
    longint rotation_checked = 0;

    // First credit of each input VC since reset
    bit vc_credited [LINK_SLOTS][VCS];

    // Case file contents
    typedef struct {
      int tag;
      int phase;
      int input_link;
      int start;
      int count;
      int length;
      int vcmask;
      int gap;
      logic [79:0] destination;
    } stream_t;
    stream_t streams[$];
    Route stream_routes[$];
    int case_row = 3;
    longint model_count [4][8][5];

    // Register map
    localparam logic [11:0] CFG_ADDR = 12'h000;
    localparam logic [31:0] CFG_RESET = 32'h0000001f;

    function logic [11:0] flits_addr(int k, int p);
      return 12'h100 + 12'(64 * k) + 12'(8 * p);
    endfunction

    function logic [11:0] stalls_addr(int k, int p);
      return flits_addr(k, p) + 12'h004;
    endfunction

    // Errors end the run early once there are many
    function void fail(string text);
      errors++;
      $display("ERROR cycle %0d: %s", bus.cycle, text);
      if (errors >= max_errors && !finished) begin
        finished = 1'b1;
        $display("BENCH FAIL (%0d errors, stopped early)", errors);
        $finish;
      end
    endfunction

    function void clear_agents();
      for (int link = 0; link < link_count; link++) begin
        for (int vc = 0; vc < VCS; vc++) begin
          src_credit[link][vc] = 0;
          src_active[link][vc] = -1;
          snk_avail[link][vc] = 0;
          snk_open[link][vc] = -1;
          snk_count[link][vc] = 0;
          snk_owed[link][vc] = 0;
          for (int from = 0; from < link_count; from++) last_seq[link][from][vc] = -1;
        end
        src_queue[link].delete();
        snk_due[link].delete();
        snk_due_vc[link].delete();
        src_seq[link] = 0;
        snk_rr[link] = 0;
        first_credit[link] = -1;
        out_seen[link] = 1'b0;
        out_last_cycle[link] = -1;
        out_run_start[link] = -1;
        for (int vc = 0; vc < VCS; vc++) vc_credited[link][vc] = 1'b0;
        for (int c = 0; c < 2; c++) begin
          rotation_last[link][c] = -1;
          rotation_known[link][c] = 1'b1;
          rotation_idle[link][c] = -1;
          rotation_pending[link][c].delete();
        end
        startup_credits[link] = 0;
        startup_last_vc[link] = -1;
        startup_last_cycle[link] = -1;
      end
      outstanding = 0;
    endfunction

    function void enter_reset();
      agents_reset = 1'b1;
      reset_fall_cycle = bus.cycle;
      quiet_margin = 3;
      epoch++;
      clear_agents();
      for (int k = 0; k < 8; k++)
        for (int p = 0; p < 5; p++) router_flits[k][p] = 0;
      for (int link = 0; link < link_count; link++) flits_seen[link] = 0;
      $display("cycle %0d: core reset asserted", bus.cycle);
    endfunction

    function void leave_reset();
      agents_reset = 1'b0;
      release_cycle = bus.cycle;
      startup_at = bus.cycle + SETTLE_CYCLES;
      last_progress = bus.cycle;
      $display("cycle %0d: core reset released", bus.cycle);
    endfunction

    // Check that every output is quiet once reset has acted
    function void check_quiet();
      if (bus.cycle < reset_fall_cycle + quiet_margin) return;
      for (int link = 0; link < link_count; link++) begin
        if (bus.out_valid[link] !== 1'b0)
          fail($sformatf("%s_out_valid is high during reset", link_name(link)));
        if (bus.in_credit_valid[link] !== 1'b0)
          fail($sformatf("%s_in_credit_valid is high during reset", link_name(link)));
      end
    endfunction

    function void drive_idle();
      for (int link = 0; link < link_count; link++) begin
        bus.in_valid[link] = 1'b0;
        bus.in_head[link] = 1'b0;
        bus.in_tail[link] = 1'b0;
        bus.in_vc[link] = 2'd0;
        bus.in_flit[link] = '0;
        bus.out_credit_valid[link] = 1'b0;
        bus.out_credit_vc[link] = 2'd0;
      end
    endfunction

    // Junk heads address one output, so a junk flit that an input accepts shows at the outputs
    function logic [79:0] junk_route(int link);
      int column;
      column = link_column(link);
      case (link_port(link))
        PORT_LOCAL: return 80'd1 << (8 * ((int'(bus.row_id) + 1) % 8) + column);
        PORT_NORTH, PORT_SOUTH: return 80'd1 << (8 * int'(bus.row_id) + column);
        PORT_WEST: return 80'd1 << (EAST_AGENTS + int'(bus.row_id));
        default: return 80'd1 << (WEST_AGENTS + int'(bus.row_id));
      endcase
    endfunction

    // Flits without credit, which the inputs must discard
    function void drive_junk();
      for (int link = 0; link < link_count; link++) begin
        if ($urandom_range(1, 0) == 0) continue;
        bus.in_valid[link] = 1'b1;
        bus.in_vc[link] = 2'($urandom_range(3, 0));
        bus.in_head[link] = 1'($urandom_range(3, 0) != 0);
        bus.in_tail[link] = 1'($urandom_range(1, 0));
        bus.in_flit[link] = bus.in_head[link] ? head_flit(32'hf000_0000 + junk_count, junk_route(link))
                                      : data_flit(32'hf000_0000 + junk_count, 1);
        junk_count++;
      end
    endfunction

    // After reset, offer a flit on an input VC in every idle cycle until that VC's first credit is on the pins.
    // The VC next in the start-up rotation is offered, so a VC that accepts one cycle early is seen.
    function void drive_startup_junk();
      for (int link = 0; link < link_count; link++) begin
        int vc;
        if (bus.in_valid[link] === 1'b1) continue;
        vc = -1;
        for (int v = VCS - 1; v >= 0; v--) if (!vc_credited[link][v]) vc = v;
        if (vc < 0) continue;
        bus.in_valid[link] = 1'b1;
        bus.in_vc[link] = 2'(vc);
        bus.in_head[link] = 1'b1;
        bus.in_tail[link] = 1'b1;
        bus.in_flit[link] = head_flit(32'hf000_0000 + junk_count, junk_route(link));
        junk_count++;
      end
    endfunction

    // Receive flits on the block outputs
    function void receive_flits();
      for (int link = 0; link < link_count; link++) begin
        int vc;
        int id;
        Packet packet;
        if (bus.out_valid[link] !== 1'b1) begin
          if (out_seen[link] && bus.out_flit[link] !== out_last[link])
            fail($sformatf("%s_out_flit changed to %h while valid is low, last flit sent %h", link_name(link),
                           bus.out_flit[link], out_last[link]));
          continue;
        end
        out_seen[link] = 1'b1;
        out_last[link] = bus.out_flit[link];
        if (out_last_cycle[link] != bus.cycle - 1) out_run_start[link] = bus.cycle;
        out_last_cycle[link] = bus.cycle;
        vc = int'(bus.out_vc[link]);
        last_progress = bus.cycle;
        flits_seen[link]++;
        flits_received++;
        if (first_flit[link] < 0) first_flit[link] = bus.cycle;
        if (bus.cycle >= window_start && bus.cycle < window_end) begin
          window_flits[link]++;
          window_class_flits[link][message_class(vc)]++;
        end
        if (track_cycles && link == track_link) tracked.push_back(bus.cycle);
        if (snk_avail[link][vc] <= 0) begin
          fail($sformatf("%s_out sends on VC %0d without a credit", link_name(link), vc));
        end else begin
          snk_avail[link][vc]--;
        end
        snk_due[link].push_back(bus.cycle + $urandom_range(delay_max, delay_min));
        snk_due_vc[link].push_back(vc);
        if (bus.out_head[link] === 1'b1) begin
          if (snk_open[link][vc] >= 0)
            fail($sformatf("%s_out VC %0d: head while packet %0d is still open", link_name(link), vc, snk_open[link][vc]));
          if (snk_avail[link][vc] + 1 < 5)
            fail($sformatf("%s_out VC %0d: packet started with %0d credits (needs 5)", link_name(link), vc, snk_avail[link][vc] + 1));
          id = int'(bus.out_flit[link][127:96]);
          if (id < 0 || id >= packets.size()) begin
            fail($sformatf("%s_out VC %0d: unknown packet %h", link_name(link), vc, bus.out_flit[link][127:96]));
            snk_open[link][vc] = -1;
            continue;
          end
          packet = packets[id];
          if (packet.epoch != epoch) begin
            fail($sformatf("%s_out: packet %0d from before the last reset", link_name(link), id));
            continue;
          end
          if (!packet.route.outputs[link] || packet.done[link] || packet.head_out[link] >= 0) begin
            fail($sformatf("%s_out: packet %0d is not due here (expected outputs %b)", link_name(link), id, packet.route.outputs));
            continue;
          end
          if (message_class(vc) != packet.message_class)
            fail($sformatf("%s_out: packet %0d of class %0d arrived on VC %0d", link_name(link), id, packet.message_class, vc));
          else
            check_rotation(link, vc, packet);
          if (bus.out_flit[link] !== head_flit(id, packet.route.replica[link]))
            fail($sformatf("%s_out: packet %0d head %h, expected %h", link_name(link), id, bus.out_flit[link],
                           head_flit(id, packet.route.replica[link])));
          if (packet.route.hops[link] == 1) begin
            if (packet.seq <= last_seq[link][packet.input_link][packet.vc])
              fail($sformatf("%s_out: packet %0d overtook an earlier packet of %s VC %0d", link_name(link), id,
                             link_name(packet.input_link), packet.vc));
            last_seq[link][packet.input_link][packet.vc] = packet.seq;
          end
          packet.head_out[link] = bus.cycle;
          snk_open[link][vc] = id;
          snk_count[link][vc] = 1;
        end else begin
          id = snk_open[link][vc];
          if (id < 0) begin
            fail($sformatf("%s_out VC %0d: data flit without its head", link_name(link), vc));
            continue;
          end
          packet = packets[id];
          if (bus.out_flit[link] !== data_flit(id, snk_count[link][vc]))
            fail($sformatf("%s_out: packet %0d flit %0d is %h, expected %h", link_name(link), id, snk_count[link][vc],
                           bus.out_flit[link], data_flit(id, snk_count[link][vc])));
          snk_count[link][vc]++;
        end
        if (bus.out_tail[link] === 1'b1) begin
          if (snk_count[link][vc] != packet.length)
            fail($sformatf("%s_out: packet %0d ended after %0d of %0d flits", link_name(link), id, snk_count[link][vc], packet.length));
          packet.done[link] = 1'b1;
          packet.tail_out[link] = bus.cycle;
          outstanding--;
          snk_open[link][vc] = -1;
        end else if (snk_count[link][vc] >= packet.length) begin
          fail($sformatf("%s_out: packet %0d has no tail after %0d flits", link_name(link), id, packet.length));
        end
      end
    endfunction

    // A head after an idle spell of its class takes the VC that follows the last one allocated there
    function void check_rotation(int link, int vc, Packet packet);
      int c;
      int others;
      int expected;
      c = message_class(vc);
      others = 0;
      for (int n = rotation_pending[link][c].size() - 1; n >= 0; n--) begin
        if (rotation_pending[link][c][n] == packet.id) begin
          rotation_pending[link][c].delete(n);
        end else begin
          Packet other;
          other = packets[rotation_pending[link][c][n]];
          other.overtaken = other.overtaken | (LINKS'(1) << link);
          others++;
        end
      end
      if (rotation_known[link][c] && others == 0 && rotation_idle[link][c] >= 0 &&
          packet.head_in >= rotation_idle[link][c] + 10) begin
        expected = (rotation_last[link][c] < 0) ? 2 * c : 2 * c + (rotation_last[link][c] + 1) % 2;
        rotation_checked++;
        if (vc != expected)
          fail($sformatf("%s_out: packet %0d took VC %0d after an idle spell, rotation gives VC %0d (last VC %0d)",
                         link_name(link), packet.id, vc, expected, rotation_last[link][c]));
      end
      rotation_known[link][c] = (others == 0) && !packet.overtaken[link];
      rotation_last[link][c] = vc;
    endfunction

    // Follow the spells in which a class holds no open packet and every credit of its VCs is returned
    function void track_idle_classes();
      for (int link = 0; link < link_count; link++) begin
        for (int c = 0; c < 2; c++) begin
          bit idle;
          idle = 1'b1;
          for (int vc = 2 * c; vc < 2 * c + 2; vc++)
            if (snk_open[link][vc] >= 0 || snk_avail[link][vc] != CREDITS) idle = 1'b0;
          if (!idle) rotation_idle[link][c] = -1;
          else if (rotation_idle[link][c] < 0) rotation_idle[link][c] = bus.cycle;
        end
      end
    endfunction

    // Start packets and send one flit per input where credits allow
    function void drive_sources();
      for (int link = 0; link < link_count; link++) begin
        int choice;
        int ready [VCS];
        int ready_count;
        Packet packet;
        bus.in_valid[link] = 1'b0;
        bus.in_head[link] = 1'b0;
        bus.in_tail[link] = 1'b0;
        while (src_queue[link].size() > 0) begin
          int busy;
          int vc;
          packet = packets[src_queue[link][0]];
          if (packet.earliest > bus.cycle) break;
          busy = 0;
          for (int v = 0; v < VCS; v++) if (src_active[link][v] >= 0) busy++;
          if (!src_interleave && busy > 0) break;
          vc = -1;
          if (packet.fixed_vc) begin
            if (src_active[link][packet.vc] < 0) vc = packet.vc;
          end else begin
            int first;
            first = $urandom_range(1, 0);
            for (int v = 0; v < 2; v++) begin
              int candidate;
              candidate = 2 * packet.message_class + ((first + v) % 2);
              if (vc < 0 && src_active[link][candidate] < 0) vc = candidate;
            end
          end
          if (vc < 0) break;
          packet.vc = vc;
          packet.seq = src_seq[link]++;
          src_active[link][vc] = packet.id;
          void'(src_queue[link].pop_front());
        end
        ready_count = 0;
        for (int v = 0; v < VCS; v++) begin
          if (src_active[link][v] < 0) continue;
          if (src_credit[link][v] > 0) ready[ready_count++] = v;
          else zero_credit_stalls++;
        end
        if (ready_count == 0) continue;
        if (src_rate < 100 && $urandom_range(99, 0) >= src_rate) continue;
        choice = ready[src_interleave ? $urandom_range(ready_count - 1, 0) : 0];
        packet = packets[src_active[link][choice]];
        bus.in_valid[link] = 1'b1;
        bus.in_vc[link] = 2'(choice);
        bus.in_head[link] = (packet.sent == 0);
        bus.in_tail[link] = (packet.sent == packet.length - 1);
        bus.in_flit[link] = (packet.sent == 0) ? head_flit(packet.id, packet.destination)
                                           : data_flit(packet.id, packet.sent);
        src_credit[link][choice]--;
        flits_sent++;
        if (packet.sent == 0) begin
          packet.head_in = bus.cycle;
          for (int out = 0; out < link_count; out++)
            if (packet.route.outputs[out]) rotation_pending[out][packet.message_class].push_back(packet.id);
        end
        packet.sent++;
        if (packet.sent == packet.length) begin
          packet.tail_in = bus.cycle;
          src_active[link][choice] = -1;
          for (int k = 0; k < 8; k++)
            for (int p = 0; p < 5; p++)
              if (packet.route.used[5 * k + p]) router_flits[k][p] += packet.length;
        end
      end
    endfunction

    // Count returned credits; a sender never holds more than the allowance
    function void take_credits(int arrived [LINK_SLOTS]);
      for (int link = 0; link < link_count; link++) begin
        int vc;
        vc = arrived[link];
        if (vc < 0) continue;
        last_progress = bus.cycle;
        if (first_credit[link] < 0) begin
          first_credit[link] = bus.cycle;
          if (bus.cycle < release_cycle + SETTLE_CYCLES)
            fail($sformatf("%s_in returns its first credit %0d cycles after reset (settling takes %0d)",
                           link_name(link), bus.cycle - release_cycle, SETTLE_CYCLES));
        end
        src_credit[link][vc]++;
        vc_credited[link][vc] = 1'b1;
        credits_taken++;
        if (src_credit[link][vc] > CREDITS)
          fail($sformatf("%s_in VC %0d: sender holds %0d credits, more than the allowance", link_name(link), vc, src_credit[link][vc]));
        if (startup_watch[link] && startup_credits[link] < VCS * CREDITS) begin
          if (startup_last_vc[link] >= 0 && vc != (startup_last_vc[link] + 1) % VCS)
            fail($sformatf("%s_in start-up credit on VC %0d follows VC %0d (rotation expected)", link_name(link), vc, startup_last_vc[link]));
          if (startup_last_cycle[link] >= 0 && bus.cycle != startup_last_cycle[link] + 1)
            fail($sformatf("%s_in start-up credits paused for %0d cycles", link_name(link), bus.cycle - startup_last_cycle[link] - 1));
          startup_last_vc[link] = vc;
          startup_last_cycle[link] = bus.cycle;
          startup_credits[link]++;
        end
      end
    endfunction

    // Return credits as a receiver, one per cycle, round robin over owed VCs
    function void drive_sink_credits();
      if (startup_at >= 0 && bus.cycle >= startup_at) begin
        for (int link = 0; link < link_count; link++)
          for (int vc = 0; vc < VCS; vc++) snk_owed[link][vc] += CREDITS;
        startup_at = -1;
      end
      for (int link = 0; link < link_count; link++) begin
        int pick;
        while (snk_due[link].size() > 0 && snk_due[link][0] <= bus.cycle) begin
          snk_owed[link][snk_due_vc[link][0]]++;
          void'(snk_due[link].pop_front());
          void'(snk_due_vc[link].pop_front());
        end
        bus.out_credit_valid[link] = 1'b0;
        bus.out_credit_vc[link] = 2'($urandom_range(3, 0));
        if (snk_hold[link]) continue;
        pick = -1;
        for (int step = 1; step <= VCS; step++) begin
          int vc;
          vc = (snk_rr[link] + step) % VCS;
          if (pick < 0 && snk_owed[link][vc] > 0 && snk_budget[link][vc] != 0) pick = vc;
        end
        if (pick < 0) continue;
        snk_rr[link] = pick;
        snk_owed[link][pick]--;
        snk_avail[link][pick]++;
        if (snk_budget[link][pick] > 0) snk_budget[link][pick]--;
        bus.out_credit_valid[link] = 1'b1;
        bus.out_credit_vc[link] = 2'(pick);
      end
    endfunction

    // Keep each input queue in order of earliest start
    function void enqueue(Packet packet);
      int link;
      int position;
      link = packet.input_link;
      src_queue[link].push_back(packet.id);
      position = src_queue[link].size() - 1;
      while (position > 0 && packets[src_queue[link][position - 1]].earliest > packet.earliest) begin
        src_queue[link][position] = src_queue[link][position - 1];
        src_queue[link][position - 1] = packet.id;
        position--;
      end
    endfunction

    function Packet new_packet(int link, logic [79:0] destination, int length, int message_class, int vc,
                               longint earliest, Route route);
      Packet packet;
      packet = new();
      packet.id = packets.size();
      packet.epoch = epoch;
      packet.input_link = link;
      packet.destination = destination;
      packet.length = length;
      packet.message_class = message_class;
      packet.vc = vc;
      packet.fixed_vc = (vc >= 0);
      packet.earliest = earliest;
      if (route == null) begin
        packet.route = new();
        packet.route.compute(int'(bus.row_id), link, destination);
      end else begin
        packet.route = route;
      end
      packets.push_back(packet);
      outstanding += $countones(packet.route.outputs);
      last_progress = bus.cycle;
      enqueue(packet);
      return packet;
    endfunction

    // Tell whether a destination bit is legal on an input link; a sender addressing itself is legal but optional
    function bit legal_bit(int link, int index, bit to_self);
      int column;
      int port;
      int row;
      int bit_column;
      int bit_row;
      column = link_column(link);
      port = link_port(link);
      row = int'(bus.row_id);
      bit_column = dest_column(index);
      bit_row = dest_row(index);
      if (port == PORT_NORTH || port == PORT_SOUTH) begin
        if (((bit_column < 0) ? 0 : (bit_column > 7) ? 7 : bit_column) != column) return 1'b0;
        if (port == PORT_NORTH && bit_row < row) return 1'b0;
        if (port == PORT_SOUTH && bit_row > row) return 1'b0;
      end
      if (!to_self) begin
        if (port == PORT_LOCAL && index == 8 * row + column) return 1'b0;
        if (port == PORT_WEST && index == WEST_AGENTS + row) return 1'b0;
        if (port == PORT_EAST && index == EAST_AGENTS + row) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Draw legal destination bits for an input link
    function logic [79:0] random_legal(int link);
      logic [79:0] destination;
      int density;
      int pick;
      pick = $urandom_range(9, 0);
      density = (pick < 4) ? 4 : (pick < 7) ? 12 : (pick < 9) ? 30 : 70;
      destination = '0;
      if ($urandom_range(29, 0) == 0) return destination;
      for (int index = 0; index < bit_count; index++) begin
        if (!legal_bit(link, index, 1'b0)) continue;
        if ($urandom_range(99, 0) < density) destination[index] = 1'b1;
      end
      return destination;
    endfunction

    function void random_traffic(int per_link, longint base, int spread);
      for (int link = 0; link < link_count; link++) begin
        for (int n = 0; n < per_link; n++) begin
          Packet packet;
          packet = new_packet(link, random_legal(link), $urandom_range(5, 1), $urandom_range(1, 0), -1,
                              base + $urandom_range(spread, 0), null);
        end
      end
    endfunction

    // Read a case file written by the reference model
    task load_case(string name);
      int fd;
      int count;
      string line;
      string keyword;
      string link_text;
      fd = $fopen(name, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", name));
        return;
      end
      streams.delete();
      stream_routes.delete();
      for (int phase = 0; phase < 4; phase++)
        for (int k = 0; k < 8; k++)
          for (int p = 0; p < 5; p++) model_count[phase][k][p] = -1;
      while (!$feof(fd)) begin
        if ($fgets(line, fd) == 0) break;
        if (line.len() < 2 || line.substr(0, 1) == "//") continue;
        count = $sscanf(line, "%s", keyword);
        if (keyword == "row") begin
          count = $sscanf(line, "%s %d", keyword, case_row);
        end else if (keyword == "stream") begin
          stream_t stream;
          Route route;
          logic [63:0] bitmap;
          logic [15:0] agents;
          count = $sscanf(line, "%s %d %d %s %d %d %d %h %d %h %h", keyword, stream.tag, stream.phase, link_text,
                          stream.start, stream.count, stream.length, stream.vcmask, stream.gap, bitmap, agents);
          if (count != 11 || stream.tag != streams.size()) fail($sformatf("%s: bad stream line: %s", name, line));
          stream.destination = {agents, bitmap};
          stream.input_link = link_index(link_text);
          streams.push_back(stream);
          route = new();
          stream_routes.push_back(route);
        end else if (keyword == "route") begin
          int tag;
          int hops;
          int link;
          logic [63:0] bitmap;
          logic [15:0] agents;
          count = $sscanf(line, "%s %d %s %h %h %d", keyword, tag, link_text, bitmap, agents, hops);
          link = link_index(link_text);
          if (count != 6 || tag >= stream_routes.size() || link < 0) begin
            fail($sformatf("%s: bad route line: %s", name, line));
          end else begin
            stream_routes[tag].add_output(link, {agents, bitmap}, hops);
          end
        end else if (keyword == "count") begin
          int phase;
          int k;
          longint flits [5];
          count = $sscanf(line, "%s %d %d %d %d %d %d %d", keyword, phase, k, flits[0], flits[1], flits[2], flits[3], flits[4]);
          if (count != 8) fail($sformatf("%s: bad count line: %s", name, line));
          for (int p = 0; p < 5; p++) model_count[phase][k][p] = flits[p];
        end else if (keyword == "end") begin
          break;
        end else begin
          fail($sformatf("%s: unknown line: %s", name, line));
        end
      end
      $fclose(fd);
      check_case_routes(name);
      $display("loaded %s: %0d streams, row %0d", name, streams.size(), case_row);
    endtask

    // The bench's own routing must agree with the model on every stream
    function void check_case_routes(string name);
      longint usage [4][8][5];
      Route own;
      own = new();
      for (int phase = 0; phase < 4; phase++)
        for (int k = 0; k < 8; k++)
          for (int p = 0; p < 5; p++) usage[phase][k][p] = 0;
      foreach (streams[tag]) begin
        own.compute(case_row, streams[tag].input_link, streams[tag].destination);
        if (own.outputs != stream_routes[tag].outputs)
          fail($sformatf("%s stream %0d: bench outputs %b, model %b", name, tag, own.outputs, stream_routes[tag].outputs));
        for (int link = 0; link < link_count; link++) begin
          if (own.replica[link] !== stream_routes[tag].replica[link] || (own.outputs[link] && own.hops[link] != stream_routes[tag].hops[link]))
            fail($sformatf("%s stream %0d: bench and model differ at %s", name, tag, link_name(link)));
        end
        stream_routes[tag].used = own.used;
        for (int k = 0; k < 8; k++)
          for (int p = 0; p < 5; p++)
            if (own.used[5 * k + p]) usage[streams[tag].phase][k][p] += streams[tag].count * streams[tag].length;
      end
      for (int phase = 0; phase < 4; phase++)
        for (int k = 0; k < 8; k++)
          for (int p = 0; p < 5; p++)
            if (model_count[phase][k][p] >= 0 && model_count[phase][k][p] != usage[phase][k][p])
              fail($sformatf("%s phase %0d: router %0d output %0d carries %0d flits by the bench, %0d by the model",
                             name, phase, k, p, usage[phase][k][p], model_count[phase][k][p]));
    endfunction

    // Cross-check the bench's routing against the model's list of legal packets
    task check_route_table();
      int fd;
      int count;
      int checked;
      string line;
      string keyword;
      string link_text;
      Route own;
      Route model;
      int model_row;
      int model_link;
      logic [63:0] model_bitmap;
      logic [15:0] model_agents;
      logic [39:0] model_used;
      own = new();
      model = null;
      checked = 0;
      fd = $fopen("tests/cases/routes.txt", "r");
      if (fd == 0) begin
        fail("cannot open tests/cases/routes.txt");
        return;
      end
      while (1) begin
        int id;
        int hops;
        logic [63:0] bitmap;
        logic [15:0] agents;
        if ($feof(fd) || $fgets(line, fd) == 0) line = "end";
        if (line.len() < 2 || line.substr(0, 1) == "//") continue;
        count = $sscanf(line, "%s", keyword);
        if ((keyword == "packet" || keyword == "end") && model != null) begin
          own.compute(model_row, model_link, {model_agents, model_bitmap});
          if (own.outputs != model.outputs || own.used != model_used)
            fail($sformatf("routes.txt: bench and model differ for %s row %0d bitmap %h agents %h",
                           link_name(model_link), model_row, model_bitmap, model_agents));
          for (int link = 0; link < link_count; link++)
            if (own.replica[link] !== model.replica[link] || own.hops[link] != model.hops[link])
              fail($sformatf("routes.txt: bench and model differ at %s for bitmap %h agents %h", link_name(link),
                             model_bitmap, model_agents));
          checked++;
        end
        if (keyword == "end") break;
        if (keyword == "packet") begin
          count = $sscanf(line, "%s %d %d %s %h %h %h", keyword, id, model_row, link_text, model_bitmap, model_agents, model_used);
          if (count != 7) fail($sformatf("routes.txt: bad packet line: %s", line));
          model_link = link_index(link_text);
          model = new();
        end else if (keyword == "route") begin
          count = $sscanf(line, "%s %d %s %h %h %d", keyword, id, link_text, bitmap, agents, hops);
          if (count != 6 || model == null) fail($sformatf("routes.txt: bad route line: %s", line));
          else model.add_output(link_index(link_text), {agents, bitmap}, hops);
        end
      end
      $fclose(fd);
      if (checked < 100) fail($sformatf("routes.txt: only %0d packets checked", checked));
      $display("bench routing agrees with the model on %0d packets", checked);
    endtask

    // Turn the streams of one phase into packets
    function int start_phase(int phase, longint base);
      int created;
      created = 0;
      foreach (streams[tag]) begin
        stream_t stream;
        int vcs [$];
        stream = streams[tag];
        if (stream.phase != phase) continue;
        for (int v = 0; v < VCS; v++) if (stream.vcmask[v]) vcs.push_back(v);
        for (int n = 0; n < stream.count; n++) begin
          Packet packet;
          int vc;
          vc = vcs[n % vcs.size()];
          packet = new_packet(stream.input_link, stream.destination, stream.length, message_class(vc), vc,
                              base + stream.start + longint'(n) * (stream.length + stream.gap), stream_routes[tag]);
          packet.tag = tag;
          packet.phase = phase;
          created++;
        end
      end
      return created;
    endfunction

    // Waiting on edges counted by the top module
    task clk_fall();
      longint count;
      count = bus.clk_falls;
      wait (bus.clk_falls != count);
    endtask

    task pclk_fall();
      longint count;
      count = bus.pclk_falls;
      wait (bus.pclk_falls != count);
    endtask

    task pclk_rise();
      longint count;
      count = bus.pclk_rises;
      wait (bus.pclk_rises != count);
    endtask

    task wait_cycles(int count);
      repeat (count) clk_fall();
    endtask

    function bit sources_idle();
      for (int link = 0; link < link_count; link++) begin
        if (src_queue[link].size() > 0) return 1'b0;
        for (int vc = 0; vc < VCS; vc++) if (src_active[link][vc] >= 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    task wait_drain(int limit);
      longint start;
      start = bus.cycle;
      while (!(outstanding == 0 && sources_idle())) begin
        clk_fall();
        if (bus.cycle - start > limit) begin
          fail($sformatf("traffic did not drain in %0d cycles (%0d deliveries outstanding)", limit, outstanding));
          report_missing();
          return;
        end
      end
    endtask

    function void report_missing();
      int shown;
      shown = 0;
      foreach (packets[id]) begin
        if (packets[id].epoch != epoch || shown >= 8) continue;
        for (int link = 0; link < link_count; link++) begin
          if (packets[id].route.outputs[link] && !packets[id].done[link] && shown < 8) begin
            $display("  missing: packet %0d from %s (sent %0d of %0d flits) at %s_out", id,
                     link_name(packets[id].input_link), packets[id].sent, packets[id].length, link_name(link));
            shown++;
          end
        end
      end
    endfunction

    // Every sender holds its whole allowance once the row is idle
    task check_idle_credits();
      wait_cycles(60);
      for (int link = 0; link < link_count; link++) begin
        for (int vc = 0; vc < VCS; vc++) begin
          if (src_credit[link][vc] != CREDITS)
            fail($sformatf("%s_in VC %0d: sender holds %0d credits when idle, expected %0d", link_name(link), vc,
                           src_credit[link][vc], CREDITS));
          if (snk_open[link][vc] >= 0)
            fail($sformatf("%s_out VC %0d: packet %0d never ended", link_name(link), vc, snk_open[link][vc]));
        end
      end
      $display("cycle %0d: idle, every sender holds %0d credits per VC", bus.cycle, CREDITS);
    endtask

    // Pulse rst_n between a rising clk edge and the next falling one, where no pclk edge lies
    task core_reset_cycles(int low_cycles);
      clk_fall();
      #(0.7 * bus.period_ns);
      bus.rst_n = 1'b0;
      reset_fall_time.push_back($realtime);
      clk_fall();
      repeat (low_cycles - 1) clk_fall();
      #(0.7 * bus.period_ns);
      bus.rst_n = 1'b1;
      reset_rise_time.push_back($realtime);
    endtask

    // Release rst_n just after a pclk edge, so an APB setup phase can follow at once
    task core_reset_before_pclk(int low_cycles);
      realtime release_at;
      realtime fall_at;
      release_at = 2.25 + 10.0 * $ceil(($realtime + low_cycles * bus.period_ns + 3.0 - 2.25) / 10.0) + 1.0;
      fall_at = release_at - low_cycles * bus.period_ns;
      #(fall_at - $realtime);
      bus.rst_n = 1'b0;
      reset_fall_time.push_back($realtime);
      #(release_at - fall_at);
      bus.rst_n = 1'b1;
      reset_rise_time.push_back($realtime);
    endtask

    task wait_startup();
      wait_cycles(SETTLE_CYCLES + VCS * CREDITS + 20);
    endtask

    task initial_reset();
      for (int link = 0; link < link_count; link++) begin
        startup_watch[link] = 1'b0;
        flits_seen[link] = 0;
        window_flits[link] = 0;
        first_flit[link] = -1;
        snk_hold[link] = 1'b0;
        for (int vc = 0; vc < VCS; vc++) snk_budget[link][vc] = -1;
      end
      for (int k = 0; k < 8; k++)
        for (int p = 0; p < 5; p++) router_flits[k][p] = 0;
      clear_agents();
      drive_idle();
      reset_fall_time.push_back(0.0);
      repeat (24) clk_fall();
      bus.presetn = 1'b1;
      #(bus.period_ns / 4.0);
      bus.rst_n = 1'b1;
      reset_rise_time.push_back($realtime);
      // Let the reset synchronizers of both domains release before the first APB transfer
      repeat (100) clk_fall();
    endtask

    // APB master
    logic [31:0] apb_rdata;
    bit apb_error;
    bit apb_aborted;
    realtime apb_setup_time;
    realtime apb_done_time;
    longint apb_setup_cycle;
    longint apb_done_cycle;
    realtime presetn_fall_time = 0.0;

    task apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
      int waited;
      pclk_fall();
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = write;
      bus.apb_paddr = address;
      bus.apb_pwdata = data;
      apb_setup_time = $realtime;
      apb_setup_cycle = bus.cycle;
      apb_aborted = 1'b0;
      pclk_fall();
      bus.apb_penable = 1'b1;
      waited = 0;
      forever begin
        #(1.0);
        if (!bus.presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if (bus.apb_pready === 1'b1) break;
        waited++;
        if (waited > 200) begin
          fail($sformatf("APB %s at %h did not end in 200 pclk cycles", write ? "write" : "read", address));
          apb_aborted = 1'b1;
          break;
        end
        pclk_fall();
      end
      apb_rdata = bus.apb_prdata;
      apb_error = bus.apb_pslverr;
      if (!apb_aborted) pclk_rise();
      apb_done_time = $realtime;
      apb_done_cycle = bus.cycle;
      #(1.0);
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    endtask

    task reg_write(logic [11:0] address, logic [31:0] data);
      apb_transfer(1'b1, address, data);
      if (apb_aborted || apb_error)
        fail($sformatf("APB write %h to %h ended with an error", data, address));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      apb_transfer(1'b0, address, 32'd0);
      data = apb_rdata;
      if (apb_aborted || apb_error)
        fail($sformatf("APB read at %h ended with an error", address));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
    endtask

    task reg_expect_error(bit write, logic [11:0] address);
      apb_transfer(write, address, 32'h5a5a_0000 | 32'(address));
      if (apb_aborted || !apb_error)
        fail($sformatf("APB %s at unmapped or misaligned %h did not end with PSLVERR", write ? "write" : "read", address));
      if (!write && apb_rdata !== 32'd0)
        fail($sformatf("APB read at %h with PSLVERR returned %h, expected 0", address, apb_rdata));
    endtask

    // Throughput over a window of steady traffic
    task measure_throughput(string figure, int window, output real lowest);
      logic [LINKS-1:0] loaded;
      longint latest;
      loaded = '0;
      for (int link = 0; link < link_count; link++) first_flit[link] = -1;
      foreach (packets[id])
        if (packets[id].epoch == epoch) loaded |= packets[id].route.outputs;
      latest = -1;
      for (int link = 0; link < link_count; link++) begin
        if (!loaded[link]) continue;
        while (first_flit[link] < 0) clk_fall();
        if (first_flit[link] > latest) latest = first_flit[link];
      end
      for (int link = 0; link < link_count; link++) window_flits[link] = 0;
      window_start = latest + 100;
      window_end = window_start + window;
      while (bus.cycle < window_end + 1) clk_fall();
      lowest = 1000.0;
      $display("output      flits  window  percent");
      for (int link = 0; link < link_count; link++) begin
        real percent;
        percent = 100.0 * real'(window_flits[link]) / real'(window);
        $display("%-10s %6d  %6d  %7.2f%s", {link_name(link), "_out"}, window_flits[link], window, percent,
                 loaded[link] ? "" : "  (not loaded)");
        if (loaded[link] && percent < lowest) lowest = percent;
      end
      if (loaded != {LINKS{1'b1}}) fail($sformatf("%s: not every output is loaded (%b)", figure, loaded));
      $display("FIGURE %s %0.2f", figure, lowest);
      if (lowest < 99.0) fail($sformatf("%s is %0.2f%%, below 99%%", figure, lowest));
      window_start = -1;
      window_end = -1;
    endtask

    // Tests
    task test_workload();
      real lowest;
      int created;
      watchdog_cycles = 4000;
      load_case("tests/cases/workload.txt");
      delay_min = 1;
      delay_max = 3;
      created = start_phase(0, bus.cycle);
      $display("workload: %0d packets on %0d streams", created, streams.size());
      measure_throughput("port_throughput_pct", 1000, lowest);
      wait_drain(2000);
      check_idle_credits();
    endtask

    task test_one_class();
      real lowest;
      watchdog_cycles = 6000;
      load_case("tests/cases/one_class.txt");
      delay_min = 1;
      delay_max = 3;
      for (int phase = 0; phase < 2; phase++) begin
        void'(start_phase(phase, bus.cycle));
        $display("one_class: class %0d only", phase);
        measure_throughput($sformatf("class%0d_throughput_pct", phase), 800, lowest);
        wait_drain(2000);
        foreach (packets[id])
          if (packets[id].phase == phase && packets[id].message_class != phase)
            fail("one_class: a packet of the other class was generated");
      end
      check_idle_credits();
    endtask

    task test_latency();
      real worst;
      watchdog_cycles = 4000;
      load_case("tests/cases/latency.txt");
      delay_min = 1;
      delay_max = 1;
      wait_startup();
      void'(start_phase(0, bus.cycle + 10));
      wait_drain(3000);
      worst = 0.0;
      $display("probe  input     output    hops  head  per-hop  tail-gap");
      foreach (packets[id]) begin
        Packet packet;
        packet = packets[id];
        for (int link = 0; link < link_count; link++) begin
          longint latency;
          real per_hop;
          if (!packet.route.outputs[link]) continue;
          latency = packet.head_out[link] - packet.head_in;
          per_hop = real'(latency) / real'(packet.route.hops[link]);
          $display("%5d  %-8s  %-8s  %4d  %4d  %7.2f  %8d", id, link_name(packet.input_link), link_name(link),
                   packet.route.hops[link], latency, per_hop, packet.tail_out[link] - packet.head_out[link]);
          if (per_hop > worst) worst = per_hop;
          if (latency != HOP_CYCLES * packet.route.hops[link])
            fail($sformatf("probe %0d %s to %s: head took %0d cycles over %0d routers, expected %0d", id,
                           link_name(packet.input_link), link_name(link), latency, packet.route.hops[link],
                           HOP_CYCLES * packet.route.hops[link]));
          if (packet.tail_out[link] - packet.head_out[link] != packet.tail_in - packet.head_in)
            fail($sformatf("probe %0d at %s: flits spread over %0d cycles, sent over %0d", id, link_name(link),
                           packet.tail_out[link] - packet.head_out[link], packet.tail_in - packet.head_in));
        end
      end
      if (worst == $floor(worst)) $display("FIGURE hop_latency_cycles %0d", int'(worst));
      else $display("FIGURE hop_latency_cycles %0.2f", worst);
      if (worst > 6.0) fail($sformatf("hop latency %0.2f exceeds 6 cycles", worst));
      check_idle_credits();
    endtask

    // Random holds on credit returns make full buffers and zero-credit stalls
    task credit_hold_noise(longint stop_cycle);
      while (bus.cycle < stop_cycle && !finished) begin
        wait_cycles(40);
        for (int link = 0; link < link_count; link++) begin
          if ($urandom_range(99, 0) < 8) snk_hold[link] = 1'b1;
          else if ($urandom_range(99, 0) < 40) snk_hold[link] = 1'b0;
        end
      end
      for (int link = 0; link < link_count; link++) snk_hold[link] = 1'b0;
    endtask

    task test_random();
      longint noise_end;
      watchdog_cycles = 9000;
      check_route_table();
      void'($urandom(seed));
      src_interleave = 1'b1;
      src_rate = 80 + 5 * (seed % 3);
      delay_min = 1;
      delay_max = 8;
      random_traffic(36, bus.cycle, 700);
      $display("random: seed %0d, %0d packets", seed, packets.size());
      noise_end = bus.cycle + 1200;
      fork
        credit_hold_noise(noise_end);
      join_none
      // Hold three busy outputs long enough to fill the buffers behind them
      wait_cycles(150);
      snk_hold[8 + (seed % 8)] = 1'b1;
      snk_hold[(seed + 3) % 8] = 1'b1;
      snk_hold[16 + (seed + 5) % 8] = 1'b1;
      wait_cycles(400);
      snk_hold[8 + (seed % 8)] = 1'b0;
      snk_hold[(seed + 3) % 8] = 1'b0;
      snk_hold[16 + (seed + 5) % 8] = 1'b0;
      wait_drain(6000);
      check_idle_credits();
      if (zero_credit_stalls == 0) fail("random: no source ever waited for a credit");
      $display("random: %0d source-cycles waited on zero credits", zero_credit_stalls);
      check_all_flit_counters(0, 1'b0);
    endtask

    // Flits of one router output in the model, over phases 0 to last
    function longint model_flits(int last, int k, int p);
      longint total;
      total = 0;
      for (int phase = 0; phase <= last; phase++)
        if (model_count[phase][k][p] > 0) total += model_count[phase][k][p];
      return total;
    endfunction

    // FLITS registers against the flits that the bench sent through each router output
    task check_all_flit_counters(int phase, bit with_model);
      wait_cycles(20);
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < 5; p++) begin
          logic [31:0] data;
          reg_read(flits_addr(k, p), data);
          if (data !== 32'(router_flits[k][p]))
            fail($sformatf("FLITS[%0d][%0d] reads %0d, the bench counted %0d", k, p, data, router_flits[k][p]));
          if (with_model && model_flits(phase, k, p) != router_flits[k][p])
            fail($sformatf("router %0d output %0d: bench counted %0d flits, model %0d", k, p, router_flits[k][p],
                           model_flits(phase, k, p)));
        end
      end
      for (int link = 0; link < link_count; link++)
        if (router_flits[link_column(link)][link_port(link)] != flits_seen[link])
          fail($sformatf("%s_out: %0d flits seen, %0d sent through it", link_name(link), flits_seen[link],
                         router_flits[link_column(link)][link_port(link)]));
      $display("cycle %0d: FLITS registers of all 40 router outputs checked", bus.cycle);
    endtask

    task test_collision();
      string case_name;
      watchdog_cycles = 14000;
      case_name = "tests/cases/collision.txt";
      void'($value$plusargs("case=%s", case_name));
      load_case(case_name);
      delay_min = 1;
      delay_max = 1;
      wait_startup();
      for (int phase = 0; phase < 4; phase++) begin
        longint started;
        started = bus.cycle + 10;
        if (start_phase(phase, started) == 0) continue;
        $display("collision: phase %0d started", phase);
        wait_drain(7000);
        foreach (packets[id]) begin
          Packet packet;
          packet = packets[id];
          if (packet.phase != phase || streams[packet.tag].count != 1) continue;
          for (int link = 0; link < link_count; link++) begin
            longint bound;
            if (!packet.route.outputs[link]) continue;
            bound = packet.tail_in + HOP_CYCLES * packet.route.hops[link] + 20;
            if (packet.tail_out[link] > bound)
              fail($sformatf("packet %0d (stream %0d) tail left %s_out at %0d, %0d cycles after the bound", id, packet.tag,
                             link_name(link), packet.tail_out[link], packet.tail_out[link] - bound));
          end
        end

        // Check turns on shared outputs, which every phase after the first must have
        if (check_turns(phase, started) == 0 && phase > 0)
          fail($sformatf("%s phase %0d: no output is shared by its streams", case_name, phase));
        check_idle_credits();
      end
      idle_input_share();
      check_idle_credits();
    endtask

    // Local and west inputs of router 6 share its east output while its north, south and east inputs stay idle.
    // The west stream is class 0 from local5 on both class 0 VCs, one flit per cycle, and local6 sends class 1,
    // both to tile (7, row_id) through router 7, which has no other traffic.
    //
    // A local head alone at its input leaves local7_out at most 35 cycles after it entered local6_in. That is two
    // idle hops of HOP_CYCLES, 2 cycles of VC allocation at router 6 (west can be allocated the east output in two
    // cycles in a row, once for each class 0 VC, and then has no free VC until a tail leaves), 5 x VC_COUNT = 20 cycles
    // at router 6's switch, the switch order's bound for an eligible flit, and VC_COUNT - 1 = 3 cycles of router 7's
    // west input offering its VCs in turn to an output that no other input wants.
    //
    // With both inputs always eligible, the switch order rotates one place each cycle and starts by port number, so
    // local wins the cycles in which local or east ranks first and west the three others: 40% and 60% of the output.
    // Each must get at least 38% of the flits on local7_out over a 1,000-cycle window, and the output must be busy in
    // at least 99% of its cycles.
    task idle_input_share();
      int bound;
      logic [79:0] destination;
      int first;
      longint worst;
      longint busy;
      real share [2];
      bound = 2 * HOP_CYCLES + 2 + 5 * VCS + VCS - 1;
      destination = 80'd1 << (8 * int'(bus.row_id) + 7);

      // Send single local heads beside a steady west stream
      delay_min = 1;
      delay_max = 1;
      steady_stream(5, destination, 120);
      first = packets.size();
      for (int n = 0; n < 24; n++)
        void'(new_packet(6, destination, 5, 1, 2 + n % 2, bus.cycle + 40 + 23 * n, null));
      wait_drain(3000);
      worst = 0;
      for (int id = first; id < packets.size(); id++) begin
        longint latency;
        latency = packets[id].head_out[7] - packets[id].head_in;
        if (latency > worst) worst = latency;
        if (packets[id].head_out[7] < 0 || latency > bound)
          fail($sformatf("idle input: local6 head of packet %0d took %0d cycles to local7_out beside the west stream (bound %0d)",
                         id, latency, bound));
      end
      $display("idle input: %0d local6 heads beside a class 0 stream from the west, slowest %0d cycles (bound %0d)",
               packets.size() - first, worst, bound);

      // Saturate the east output of router 6 from both inputs
      steady_stream(5, destination, 200);
      for (int n = 0; n < 200; n++) void'(new_packet(6, destination, 5, 1, 2 + n % 2, bus.cycle, null));
      wait_cycles(150);
      for (int c = 0; c < 2; c++) window_class_flits[7][c] = 0;
      window_flits[7] = 0;
      window_start = bus.cycle;
      window_end = window_start + 1000;
      while (bus.cycle < window_end + 1) clk_fall();
      busy = window_flits[7];
      for (int c = 0; c < 2; c++) share[c] = 100.0 * real'(window_class_flits[7][c]) / real'(busy > 0 ? busy : 1);
      $display("idle input: local7_out busy %0d of 1000 cycles, west stream %0.1f%%, local6 stream %0.1f%%", busy,
               share[0], share[1]);
      if (busy < 990) fail($sformatf("idle input: router 6 east output sent only %0d flits in 1000 cycles", busy));
      if (share[0] < 38.0 || share[1] < 38.0)
        fail($sformatf("idle input: shares of router 6 east output are %0.1f%% (west) and %0.1f%% (local), 38%% each at least",
                       share[0], share[1]));
      window_start = -1;
      window_end = -1;
      wait_drain(4000);
    endtask

    // Streams of five-flit packets that meet at one router output from different inputs, with no other traffic in
    // that router, take turns on it. While a stream has a head waiting, another input can be allocated the output at
    // most twice while it ranks below the top of the allocation order, because it keeps its rank and has no third head
    // ready before it reaches the top, and once at the top, after which it ranks below the waiting input. Each stream
    // sends on both VCs of its class, so its next head waits while the last one is sent. No stream may therefore send
    // more than three heads between two heads of another.
    function int check_turns(int phase, longint started);
      int groups;
      groups = 0;
      for (int link = 0; link < link_count; link++) begin
        int tags [$];
        longint heads [$];
        longint previous [$];
        longint longest [$];
        int count [$];
        int most [$];
        int since [8][8];
        foreach (streams[tag])
          if (streams[tag].phase == phase && streams[tag].count > 1 && streams[tag].length == 5 && stream_routes[tag].outputs[link])
            tags.push_back(tag);
        if (tags.size() < 2 || tags.size() > 8) continue;
        groups++;

        // Order the heads of the group by the cycle they left
        foreach (tags[n]) begin
          previous.push_back(started + streams[tags[n]].start);
          longest.push_back(0);
          count.push_back(0);
          most.push_back(0);
          for (int other = 0; other < 8; other++) since[n][other] = 0;
        end
        foreach (packets[id]) begin
          if (packets[id].epoch != epoch || packets[id].phase != phase || packets[id].head_out[link] < 0) continue;
          foreach (tags[n]) if (packets[id].tag == tags[n]) heads.push_back(8 * packets[id].head_out[link] + n);
        end
        heads.sort();

        // Count the heads of every other stream between two heads of each stream
        foreach (heads[h]) begin
          int n;
          longint at;
          n = int'(heads[h] % 8);
          at = heads[h] / 8;
          foreach (tags[other]) begin
            if (other == n) continue;
            since[other][n]++;
            if (since[n][other] > most[n]) most[n] = since[n][other];
            since[n][other] = 0;
          end
          if (at - previous[n] > longest[n]) longest[n] = at - previous[n];
          previous[n] = at;
          count[n]++;
        end
        $display("turns: %s_out", link_name(link));
        $display("stream  input     heads  last head  longest wait  most other heads in a wait");
        foreach (tags[n]) begin
          $display("%6d  %-8s  %5d  %9d  %12d  %26d", tags[n], link_name(streams[tags[n]].input_link), count[n], previous[n],
                   longest[n], most[n]);
          if (most[n] > 3)
            fail($sformatf("turns: stream %0d from %s waited while another stream sent %0d heads to %s_out (three at most)",
                           tags[n], link_name(streams[tags[n]].input_link), most[n], link_name(link)));
        end
      end
      return groups;
    endfunction

    task test_end_agents();
      string names [5];
      int errors_before;
      watchdog_cycles = 12000;
      names[0] = "tests/cases/end_agents.txt";
      names[1] = "tests/cases/end_agents_row0.txt";
      names[2] = "tests/cases/end_agents_row7.txt";
      names[3] = "tests/cases/end_agents_row2.txt";
      names[4] = "tests/cases/end_agents_row5.txt";
      delay_min = 1;
      delay_max = 4;
      foreach (names[run]) begin
        errors_before = errors;
        load_case(names[run]);
        if (run > 0) begin
          fork
            core_reset_cycles(20);
            begin
              wait_cycles(5);
              bus.row_id = 3'(case_row);
            end
          join
        end
        if (int'(bus.row_id) != case_row) fail("row_id differs from the case file");
        void'(start_phase(0, bus.cycle));
        wait_drain(2000);
        $display("end_agents: row %0d delivered %0d flits at west_out and %0d at east_out", case_row,
                 flits_seen[LINK_WEST], flits_seen[LINK_EAST]);
        check_idle_credits();
        $display("end_agents: %s %s (%0d errors)", names[run], errors == errors_before ? "passed" : "FAILED",
                 errors - errors_before);
      end
      row_sweep();
    endtask

    // In every row, each input sends a packet to every tile and agent that it may address, itself included
    task row_sweep();
      void'($urandom(seed + 29));
      for (int row = 0; row < 8; row++) begin
        fork
          core_reset_cycles(20);
          begin
            wait_cycles(5);
            bus.row_id = 3'(row);
          end
        join
        for (int link = 0; link < link_count; link++) begin
          logic [79:0] destination;
          destination = '0;
          for (int index = 0; index < bit_count; index++)
            if (legal_bit(link, index, 1'b1)) destination[index] = 1'b1;
          void'(new_packet(link, destination, $urandom_range(5, 1), $urandom_range(1, 0), -1, bus.cycle, null));
        end
        wait_drain(2000);
        $display("end_agents: row %0d broadcast from all %0d inputs delivered", row, link_count);
        check_idle_credits();
      end
    endtask

    task test_credits();
      int busy [LINK_SLOTS];
      watchdog_cycles = 5000;
      load_case("tests/cases/credits.txt");
      for (int link = 0; link < link_count; link++) busy[link] = 0;
      foreach (streams[tag]) busy[streams[tag].input_link] = 1;
      // Hold every credit of north2_out, and too few for a packet on local6_out and east_out
      snk_hold[10] = 1'b1;
      snk_budget[6][0] = 4;
      snk_budget[6][1] = 4;
      snk_budget[6][2] = 0;
      snk_budget[6][3] = 0;
      snk_budget[LINK_EAST][0] = 7;
      snk_budget[LINK_EAST][1] = 0;
      snk_budget[LINK_EAST][2] = 0;
      snk_budget[LINK_EAST][3] = 0;
      src_interleave = 1'b1;
      delay_min = 1;
      delay_max = 5;
      fork
        core_reset_cycles(20);
        begin
          wait (bus.rst_n == 1'b0);
          for (int link = 0; link < link_count; link++) startup_watch[link] = (busy[link] == 0);
        end
      join
      clk_fall();
      void'(start_phase(0, bus.cycle));
      wait_cycles(300);
      if (flits_seen[10] != 0) fail("north2_out sent without credits");
      $display("credits: north2_out held at zero credits, local6_out at 4 per VC, east_out at 7 on VC 0");
      for (int vc = 0; vc < VCS; vc++) begin
        snk_budget[6][vc] = -1;
        snk_budget[LINK_EAST][vc] = -1;
      end
      snk_hold[10] = 1'b0;
      wait_drain(3000);
      check_idle_credits();
      for (int link = 0; link < link_count; link++) begin
        if (first_credit[link] < 0) fail($sformatf("%s_in returned no credit", link_name(link)));
        if (startup_watch[link] && startup_credits[link] != VCS * CREDITS)
          fail($sformatf("%s_in returned %0d start-up credits", link_name(link), startup_credits[link]));
        startup_watch[link] = 1'b0;
      end
      held_outputs();
    endtask

    // Hold every credit of the west and east edge outputs and of router 7's local, north and south outputs
    // from reset. Flits that branch to none of them must still flow: router 7's east input then has every
    // other output at zero credits, and router 0's east input its west output.
    task held_outputs();
      int held [5];
      int y;
      longint bound;
      int first;
      held = '{LINK_WEST, LINK_EAST, 7, 15, 23};
      foreach (held[n]) snk_hold[held[n]] = 1'b1;
      core_reset_cycles(20);
      clk_fall();
      y = int'(bus.row_id);
      first = packets.size();
      for (int vc = 0; vc < VCS; vc++) begin
        void'(new_packet(LINK_EAST, 80'd1 << (8 * y), 5, message_class(vc), vc, bus.cycle, null));
        void'(new_packet(LINK_EAST, 80'd1 << (8 * 0), 3, message_class(vc), vc, bus.cycle, null));
        void'(new_packet(LINK_EAST, 80'd1 << (8 * 7 + 3), 2, message_class(vc), vc, bus.cycle, null));
        void'(new_packet(LINK_WEST, 80'd1 << (8 * 6), 4, message_class(vc), vc, bus.cycle, null));
        void'(new_packet(7, (80'd1 << (8 * y + 2)) | (80'd1 << 5), 5, message_class(vc), vc, bus.cycle, null));
      end
      wait_cycles(300);
      for (int id = first; id < packets.size(); id++) begin
        for (int link = 0; link < link_count; link++) begin
          if (!packets[id].route.outputs[link]) continue;
          bound = packets[id].head_in + 200;
          if (packets[id].head_in < 0 || !packets[id].done[link] || packets[id].tail_out[link] > bound)
            fail($sformatf("packet %0d from %s VC %0d did not reach %s_out within 200 cycles beside outputs held at zero credits",
                           id, link_name(packets[id].input_link), packets[id].vc, link_name(link)));
        end
      end
      $display("credits: %0d packets delivered beside west_out, east_out, local7_out, north7_out and south7_out at zero credits",
               packets.size() - first);
      foreach (held[n]) snk_hold[held[n]] = 1'b0;
      wait_drain(2000);
      check_idle_credits();
    endtask

    task test_core_reset();
      int pulses [4];
      logic [31:0] data;
      watchdog_cycles = 12000;
      pulses[0] = 2;
      pulses[1] = 5;
      pulses[2] = 9;
      pulses[3] = 20;
      void'($urandom(seed + 17));
      src_interleave = 1'b1;
      src_rate = 80;
      delay_min = 1;
      delay_max = 6;
      junk_enable = 1'b1;
      wait_startup();
      foreach (pulses[n]) begin
        int low;
        low = pulses[n];
        reg_write(CFG_ADDR, 32'h00a5_001f + (n << 16));
        random_traffic(8, bus.cycle, 300);
        wait_cycles(120 + 40 * n);
        $display("core_reset: rst_n low for %0d cycles with %0d deliveries outstanding", low, outstanding);
        core_reset_before_pclk(low);
        // APB access in the first pclk cycle after the reset
        apb_transfer(1'b0, CFG_ADDR, 32'd0);
        if (apb_aborted) fail("APB read after the reset was aborted");
        else if (apb_error && apb_rdata !== 32'd0) fail($sformatf("APB read with PSLVERR returned %h", apb_rdata));
        else if (!apb_error && apb_rdata !== CFG_RESET) fail($sformatf("CFG reads %h right after reset, expected %h", apb_rdata, CFG_RESET));
        $display("core_reset: first APB read after the reset ended %s", apb_error ? "with PSLVERR" : "OKAY");
        // Transfers may still meet the reset synchronization for a few pclk cycles
        wait_cycles(100);
        reg_expect(CFG_ADDR, CFG_RESET, "CFG after reset");
        wait_cycles(SETTLE_CYCLES + 10);
        random_traffic(4, bus.cycle, 200);
        wait_drain(3000);
        check_idle_credits();
      end
      junk_enable = 1'b0;
      $display("core_reset: %0d junk flits offered while credits were not returned", junk_count);
      check_all_flit_counters(0, 1'b0);
    endtask

    // Register values that a read may legally return, for transfers that meet resets
    logic [11:0] sweep_addr [8];
    logic [31:0] sweep_reset [8];
    logic [31:0] sweep_value [8][$];
    int sweep_falls_seen = 0;

    function bit core_reset_overlaps(realtime from_time, realtime to_time);
      foreach (reset_fall_time[n]) begin
        realtime rise;
        rise = (n < reset_rise_time.size()) ? reset_rise_time[n] : 1.0e18;
        if (reset_fall_time[n] <= to_time && rise > from_time) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void sweep_reset_values();
      for (int r = 0; r < 5; r++) begin
        sweep_value[r].delete();
        sweep_value[r].push_back(sweep_reset[r]);
      end
    endfunction

    // One transfer of the sweep, judged against the resets around it
    task sweep_access(int r, bit write, logic [31:0] data, string what);
      bit must_fail;
      bit may_fail;
      bit during;
      bit known;
      apb_transfer(write, sweep_addr[r], data);
      if (apb_aborted) begin
        fail($sformatf("%s: transfer aborted", what));
        return;
      end
      // Apply resets that fell before the transfer began
      while (sweep_falls_seen < reset_fall_time.size() && reset_fall_time[sweep_falls_seen] < apb_setup_time) begin
        sweep_reset_values();
        sweep_falls_seen++;
      end
      during = (sweep_falls_seen < reset_fall_time.size() && reset_fall_time[sweep_falls_seen] <= apb_done_time);
      // A reset in the last four pclk cycles may meet an access that the core has already finished
      must_fail = core_reset_overlaps(apb_setup_time, apb_done_time - 40.0);
      may_fail = core_reset_overlaps(apb_setup_time - 100.0, apb_done_time + 1.0);
      if (must_fail && !apb_error)
        fail($sformatf("%s: %s at %h from %0.2f ns to %0.2f ns met the core reset at %0.2f ns to %0.2f ns and ended OKAY",
                       what, write ? "write" : "read", sweep_addr[r], apb_setup_time, apb_done_time,
                       reset_fall_time[reset_fall_time.size() - 1], reset_rise_time[reset_rise_time.size() - 1]));
      if (apb_error && !may_fail)
        fail($sformatf("%s: %s at %h ended with PSLVERR without a core reset", what, write ? "write" : "read", sweep_addr[r]));
      if (write) begin
        if (!apb_error) begin
          sweep_value[r].delete();
          sweep_value[r].push_back(data);
          if (during) sweep_value[r].push_back(sweep_reset[r]);
        end
      end else if (apb_error) begin
        if (apb_rdata !== 32'd0) fail($sformatf("%s: read with PSLVERR returned %h", what, apb_rdata));
      end else begin
        known = 1'b0;
        foreach (sweep_value[r][n]) if (sweep_value[r][n] === apb_rdata) known = 1'b1;
        if (!known) fail($sformatf("%s: read at %h returned %h, expected one of %p", what, sweep_addr[r], apb_rdata, sweep_value[r]));
        sweep_value[r].delete();
        sweep_value[r].push_back(apb_rdata);
      end
      // Resets that fell during or just after the transfer clear every register
      while (sweep_falls_seen < reset_fall_time.size() && reset_fall_time[sweep_falls_seen] <= $realtime) begin
        for (int other = 0; other < 5; other++) begin
          if (other == r && write && !apb_error) continue;
          sweep_value[other].delete();
          sweep_value[other].push_back(sweep_reset[other]);
        end
        if (write && !apb_error) begin
          sweep_value[r].delete();
          sweep_value[r].push_back(data);
          sweep_value[r].push_back(sweep_reset[r]);
        end else if (!write || apb_error) begin
          sweep_value[r].delete();
          sweep_value[r].push_back(sweep_reset[r]);
        end
        sweep_falls_seen++;
      end
    endtask

    task test_apb_reset();
      logic [31:0] data;
      watchdog_cycles = 30000;
      sweep_addr[0] = CFG_ADDR;
      sweep_addr[1] = flits_addr(0, 0);
      sweep_addr[2] = stalls_addr(3, 2);
      sweep_addr[3] = flits_addr(7, 4);
      sweep_addr[4] = stalls_addr(7, 4);
      sweep_reset[0] = CFG_RESET;
      for (int r = 1; r < 5; r++) sweep_reset[r] = 32'd0;
      sweep_reset_values();
      sweep_falls_seen = reset_fall_time.size();
      // Sweep rst_n pulses of 1 to 30 cycles across reads and writes
      for (int low = 1; low <= 30; low++) begin
        int r;
        int delay;
        r = low % 5;
        delay = (low * 37) % 70;
        fork
          begin
            sweep_access(r, 1'b1, {8'(low), 8'hc3, 16'(low * 977)}, $sformatf("pulse %0d write", low));
            sweep_access((r + 1) % 5, low % 2 == 1, {8'(low), 8'h3c, 16'(low * 131)}, $sformatf("pulse %0d next", low));
          end
          begin
            wait_cycles(delay);
            core_reset_cycles(low);
          end
        join
        sweep_access(r, 1'b0, 32'd0, $sformatf("pulse %0d read back", low));
        sweep_access((r + 1) % 5, 1'b0, 32'd0, $sformatf("pulse %0d read other", low));
      end
      $display("apb_reset: rst_n pulses of 1 to 30 cycles done");
      // A transfer wholly inside a long core reset
      fork
        core_reset_cycles(300);
        begin
          wait_cycles(30);
          apb_transfer(1'b1, CFG_ADDR, 32'h0000_0011);
          if (!apb_error) fail("APB write during core reset ended OKAY");
          apb_transfer(1'b0, flits_addr(1, 1), 32'd0);
          if (!apb_error || apb_rdata !== 32'd0) fail("APB read during core reset did not end with PSLVERR and zero data");
        end
      join
      wait_cycles(100);
      reg_expect(CFG_ADDR, CFG_RESET, "CFG after a long reset");
      // presetn alone in mid-traffic
      void'($urandom(seed + 5));
      src_interleave = 1'b1;
      src_rate = 70;
      delay_min = 1;
      delay_max = 4;
      wait_startup();
      random_traffic(10, bus.cycle, 600);
      for (int n = 0; n < 3; n++) begin
        logic [31:0] value;
        value = 32'h00c0_001f | (n << 20);
        fork
          begin
            if (n == 0) apb_transfer(1'b1, CFG_ADDR, value);
            else if (n == 1) apb_transfer(1'b0, flits_addr(n, 0), 32'd0);
            else wait_cycles(20);
          end
          // Lower presetn just after the setup edge, before any transfer can end
          begin
            if (n < 2) wait (bus.apb_psel == 1'b1);
            pclk_rise();
            #(3.0);
            bus.presetn = 1'b0;
            repeat (3) pclk_rise();
            #(2.0);
            bus.presetn = 1'b1;
          end
        join
        if (n < 2 && !apb_aborted) fail("APB transfer was not cut short by presetn");
        // Setup phase in the first pclk cycle after presetn rises
        apb_transfer(1'b0, CFG_ADDR, 32'd0);
        if (apb_aborted || apb_error) fail("APB read right after presetn did not complete OKAY");
        else if (apb_rdata !== CFG_RESET && !(n == 0 && apb_rdata === value))
          fail($sformatf("CFG reads %h after presetn, expected %h", apb_rdata, CFG_RESET));
        if (n == 0) reg_write(CFG_ADDR, CFG_RESET);
        reg_expect(CFG_ADDR, CFG_RESET, "CFG after presetn");
        $display("apb_reset: presetn pulse %0d in mid-traffic, %0d deliveries outstanding", n, outstanding);
        wait_cycles(100);
      end
      wait_drain(4000);
      check_idle_credits();
      // The core's release reaches the APB side without the reset synchronizers in test mode
      begin
        int first_okay [2];
        for (int mode = 0; mode < 2; mode++) release_sweep(mode, first_okay[mode]);
        if (first_okay[0] < 0 || first_okay[0] > 6)
          fail($sformatf("functional mode: first OKAY transfer after rst_n rises at pclk offset %0d, expected 6 at most", first_okay[0]));
        if (first_okay[1] < 0 || first_okay[1] > first_okay[0] - 2)
          fail($sformatf("test mode: first OKAY transfer at pclk offset %0d, functional mode at %0d (two reset synchronizer edges earlier expected)",
                         first_okay[1], first_okay[0]));
        $display("apb_reset: first OKAY transfer after rst_n rises at pclk offset %0d in functional mode, %0d in test mode",
                 first_okay[0], first_okay[1]);
      end
      reset_phase_sweep();
    endtask

    // Pulse rst_n at set phases before a pclk rising edge of a CFG read, from its setup edge to the edge after its
    // wait states. Phase 0 puts the dut's rst_n change in the same time step as the pclk edge, which the simulator
    // orders one way only, so phase 0.005 (50 ps) is swept as well.
    task reset_phase_sweep();
      real phases [5];
      real widths [2];
      int okay;
      int errored;
      phases = '{0.0, 0.005, 0.1, 0.5, 0.9};
      widths = '{1.0, 20.0};
      okay = 0;
      errored = 0;
      wait_cycles(100);
      bus.copy_step_ns = 0.05;
      foreach (widths[w]) begin
        foreach (phases[p]) begin
          for (int edge_number = 1; edge_number <= 5; edge_number++) begin
            logic [31:0] value;
            realtime base;
            realtime fall_at;
            value = 32'h3c00_0000 | 32'(w << 16) | 32'(p << 8) | 32'(edge_number);
            reg_write(CFG_ADDR, value);
            pclk_fall();
            base = $realtime;

            // The read's setup phase starts at the next pclk fall, so its setup edge is 15 ns after base
            fall_at = base + 15.0 + 10.0 * (edge_number - 1) - 10.0 * phases[p];
            fork
              apb_transfer(1'b0, CFG_ADDR, 32'd0);
              begin
                // Write 10 ps ahead of the 50 ps copy grid, so that the dut sees rst_n change at fall_at exactly
                #(fall_at - 0.01 - $realtime);
                bus.rst_n = 1'b0;
                reset_fall_time.push_back(fall_at);
                #(widths[w]);
                bus.rst_n = 1'b1;
                reset_rise_time.push_back(fall_at + widths[w]);
              end
            join
            check_reset_read(value, fall_at, widths[w], $sformatf("phase %0.3f edge %0d width %0.0f ns", phases[p],
                             edge_number, widths[w]));
            if (apb_error) errored++;
            else okay++;
            wait_cycles(80);
          end
        end
      end
      bus.copy_step_ns = 0.1;
      reg_expect(CFG_ADDR, CFG_RESET, "CFG after the phase sweep");
      $display("apb_reset: phase sweep of %0d reads met rst_n pulses, %0d ended OKAY and %0d with PSLVERR", okay + errored,
               okay, errored);
    endtask

    // Judge a read that met one rst_n pulse. It ends with PSLVERR and zero data, or OKAY with the register's value,
    // which is the value written before the pulse unless the pulse fell before the setup phase. A pulse that falls
    // before the read's last four pclk cycles, and rises after its setup phase, must end it with PSLVERR.
    function void check_reset_read(logic [31:0] written, realtime fall_at, real width, string what);
      logic [31:0] expected;
      bit must_fail;
      bit may_fail;
      expected = (fall_at < apb_setup_time) ? CFG_RESET : written;
      must_fail = fall_at <= apb_done_time - 40.0 && fall_at + width > apb_setup_time;
      may_fail = fall_at <= apb_done_time + 1.0 && fall_at + width > apb_setup_time - 60.0;
      $display("apb_reset: %s, read from %0.2f to %0.2f ns, rst_n low %0.2f to %0.2f ns: %s %h", what, apb_setup_time,
               apb_done_time, fall_at, fall_at + width, apb_aborted ? "aborted" : apb_error ? "PSLVERR" : "OKAY", apb_rdata);
      if (apb_aborted) fail($sformatf("%s: read aborted", what));
      else if (apb_error && apb_rdata !== 32'd0) fail($sformatf("%s: read with PSLVERR returned %h", what, apb_rdata));
      else if (apb_error && !may_fail) fail($sformatf("%s: read ended with PSLVERR away from the core reset", what));
      else if (!apb_error && must_fail) fail($sformatf("%s: read met the core reset and ended OKAY", what));
      else if (!apb_error && apb_rdata !== expected)
        fail($sformatf("%s: read ended OKAY with %h, the register holds %h", what, apb_rdata, expected));
    endfunction

    // Start a read at each pclk offset after a core reset, and find the first that ends OKAY
    task release_sweep(bit mode, output int first_okay);
      first_okay = -1;
      bus.test_mode = mode;
      wait_cycles(20);
      for (int offset = 0; offset <= 8; offset++) begin
        core_reset_before_pclk(20);
        repeat (offset) pclk_fall();
        apb_transfer(1'b0, CFG_ADDR, 32'd0);
        if (apb_aborted) begin
          fail($sformatf("test_mode %0d: read at pclk offset %0d after the reset was aborted", mode, offset));
        end else if (apb_error) begin
          if (apb_rdata !== 32'd0) fail($sformatf("test_mode %0d: read with PSLVERR returned %h", mode, apb_rdata));
          if (first_okay >= 0)
            fail($sformatf("test_mode %0d: read at pclk offset %0d ended with PSLVERR after an OKAY at offset %0d", mode, offset, first_okay));
        end else begin
          if (apb_rdata !== CFG_RESET) fail($sformatf("test_mode %0d: CFG reads %h after the reset", mode, apb_rdata));
          if (first_okay < 0) first_okay = offset;
        end
        wait_cycles(20);
      end
      bus.test_mode = 1'b0;
    endtask

    task test_config();
      longint disabled_from;
      longint flits_before [LINK_SLOTS];
      longint quiet_flits [LINK_SLOTS];
      longint window [2];
      logic [31:0] data;
      watchdog_cycles = 12000;
      load_case("tests/cases/config.txt");
      delay_min = 1;
      delay_max = 2;
      check_all_stalls();
      void'(start_phase(0, bus.cycle));
      wait_cycles(400);
      // Disable local outputs, then east outputs, each for a while on loaded outputs
      for (int step = 0; step < 2; step++) begin
        int port;
        port = (step == 0) ? PORT_LOCAL : PORT_EAST;
        reg_write(CFG_ADDR, CFG_RESET & ~(32'd1 << port));
        disabled_from = apb_done_cycle + 12 + 3;
        wait_cycles(15);
        for (int link = 0; link < link_count; link++) flits_before[link] = flits_seen[link];
        wait_cycles(280);
        for (int link = 0; link < link_count; link++) quiet_flits[link] = flits_seen[link] - flits_before[link];
        reg_expect(CFG_ADDR, CFG_RESET & ~(32'd1 << port), "CFG with an output disabled");
        reg_write(CFG_ADDR, CFG_RESET);
        window[step] = apb_done_cycle - disabled_from;
        for (int link = 0; link < link_count; link++) begin
          bit stopped;
          stopped = (step == 0) ? (link < 16 ? link < 8 : link < 24) : link == LINK_EAST;
          if (stopped && quiet_flits[link] != 0)
            fail($sformatf("%s_out sent %0d flits while its output, or a branch of its packets, was disabled",
                           link_name(link), quiet_flits[link]));
          if (!stopped && quiet_flits[link] < 200)
            fail($sformatf("%s_out sent only %0d flits in 280 cycles while another output was disabled",
                           link_name(link), quiet_flits[link]));
        end
        $display("config: out_enable bit %0d cleared for %0d cycles; disabled outputs sent nothing", port, window[step]);
        wait_cycles(300);
      end
      reg_write(CFG_ADDR, 32'hffff_ff1f);
      reg_expect(CFG_ADDR, 32'hffff_ff1f, "CFG with reserved bits");
      wait_drain(6000);
      reg_write(CFG_ADDR, CFG_RESET);
      // Stall counters rose while flits waited
      for (int k = 0; k < 8; k++) begin
        reg_read(stalls_addr(k, PORT_LOCAL), data);
        if (data < 32'(window[0] - 40) || data > 32'(bus.cycle))
          fail($sformatf("STALLS[%0d][local] is %0d after %0d disabled cycles", k, data, window[0]));
        reg_read(stalls_addr(k, PORT_SOUTH), data);
        if (data < 32'(window[0] - 40) || data > 32'(bus.cycle))
          fail($sformatf("STALLS[%0d][south] is %0d after %0d cycles of a disabled multicast branch", k, data, window[0]));
      end
      reg_read(stalls_addr(0, PORT_EAST), data);
      if (data < 32'(window[1] - 40) || data > 32'(bus.cycle))
        fail($sformatf("STALLS[0][east] is %0d after %0d disabled cycles", data, window[1]));
      check_idle_credits();
      check_all_flit_counters(2, 1'b1);
      disable_sweep();
      check_idle_credits();
      stop_together();
      check_idle_credits();
    endtask

    // Back-to-back five-flit packets of class 0 on alternate VCs, so the input never waits between packets
    function void steady_stream(int link, logic [79:0] destination, int count);
      for (int n = 0; n < count; n++)
        void'(new_packet(link, destination, 5, 0, n % 2, bus.cycle, null));
    endfunction

    // Two outputs of one router, cleared by one CFG write, stop in the same cycle. Each pair feeds both outputs
    // with a steady stream from its own input, and the stream of a west or east output is seen at the pins
    // through a local replica that leaves in the same cycle. A disabled output that lets one more flit pass
    // in the cycle after the capture shows as one stream ending a cycle after the other.
    task stop_together();
      int y;
      y = int'(bus.row_id);
      delay_min = 1;
      delay_max = 1;
      for (int step = 0; step < 3; step++) begin
        logic [4:0] cleared;
        int first [2];
        int second [2];
        case (step)
          0: begin
            cleared = 5'b01100;
            steady_stream(LINK_EAST, (80'd1 << (8 * y + 7)) | (80'd1 << (8 * y + 6)), 60);
            steady_stream(7, 80'd1 << (8 * 6 + 7), 60);
            first = '{7, 23};
            second = '{-1, -1};
          end
          1: begin
            cleared = 5'b10010;
            steady_stream(LINK_WEST, (80'd1 << (8 * y)) | (80'd1 << (8 * y + 1)), 60);
            steady_stream(16, 80'd1 << 8, 60);
            first = '{0, 8};
            second = '{-1, -1};
          end
          default: begin
            cleared = 5'b00011;
            steady_stream(11, 80'd1 << (8 * y + 3), 60);
            steady_stream(19, 80'd1 << (8 * 1 + 3), 60);
            steady_stream(4, 80'd1 << (8 * 0 + 4), 60);
            steady_stream(12, 80'd1 << (8 * y + 4), 60);
            first = '{3, 11};
            second = '{12, 4};
          end
        endcase
        wait_cycles(40);
        reg_write(CFG_ADDR, CFG_RESET & ~32'(cleared));
        wait_cycles(40);
        for (int pair = 0; pair < 2; pair++) begin
          int a;
          int b;
          a = (pair == 0) ? first[0] : second[0];
          b = (pair == 0) ? first[1] : second[1];
          if (a < 0) continue;
          if (out_last_cycle[a] - out_run_start[a] < 20 || out_last_cycle[b] - out_run_start[b] < 20)
            fail($sformatf("config: %s_out and %s_out were not both sending every cycle when their outputs were disabled",
                           link_name(a), link_name(b)));
          else if (out_last_cycle[a] != out_last_cycle[b])
            fail($sformatf("config: out_enable bits %b cleared at once, but %s_out stopped at cycle %0d and %s_out at cycle %0d",
                           cleared, link_name(a), out_last_cycle[a], link_name(b), out_last_cycle[b]));
          else
            $display("config: out_enable bits %b cleared at once; %s_out and %s_out both stopped at cycle %0d", cleared,
                     link_name(a), link_name(b), out_last_cycle[a]);
        end
        reg_write(CFG_ADDR, CFG_RESET);
        wait_drain(2000);
      end
    endtask

    // Draw a legal one-destination packet that leaves its entry router on the given port
    function bit unicast_through(int link, int port, output logic [79:0] destination);
      int entry;
      int found;
      Route route;
      route = new();
      entry = link_column(link);
      found = 0;
      destination = '0;
      for (int index = 0; index < bit_count; index++) begin
        if (!legal_bit(link, index, 1'b1)) continue;
        route.compute(int'(bus.row_id), link, 80'd1 << index);
        if (!route.used[5 * entry + port]) continue;
        found++;
        if ($urandom_range(found - 1, 0) == 0) destination = 80'd1 << index;
      end
      return found > 0;
    endfunction

    // Disable one output port of every router at a time, with a packet from every input that can leave its
    // entry router there. None of them may reach any output until the port is enabled again.
    task disable_sweep();
      longint flits_before [LINK_SLOTS];
      for (int port = 0; port < 5; port++) begin
        int created;
        reg_write(CFG_ADDR, CFG_RESET & ~(32'd1 << port));
        wait_cycles(15);
        created = 0;
        for (int link = 0; link < link_count; link++) begin
          for (int c = 0; c < 2; c++) begin
            logic [79:0] destination;
            Packet packet;
            if (!unicast_through(link, port, destination)) continue;
            packet = new_packet(link, destination, $urandom_range(5, 1), c, -1, bus.cycle, null);
            created++;
          end
        end
        for (int link = 0; link < link_count; link++) flits_before[link] = flits_seen[link];
        wait_cycles(120);
        for (int link = 0; link < link_count; link++)
          if (flits_seen[link] != flits_before[link])
            fail($sformatf("%s_out sent %0d flits while out_enable bit %0d was cleared and each packet needed that output",
                           link_name(link), flits_seen[link] - flits_before[link], port));
        reg_write(CFG_ADDR, CFG_RESET);
        wait_drain(2000);
        $display("config: out_enable bit %0d cleared alone held %0d packets from every input that can use it", port, created);
      end
    endtask

    // Send one phase into disabled outputs, hold it for 200 cycles, then enable every output and drain
    task hold_phase(int phase, logic [31:0] value, output longint injected, output longint enabled);
      reg_write(CFG_ADDR, value);
      wait_cycles(30);
      injected = bus.cycle;
      void'(start_phase(phase, bus.cycle));
      wait_cycles(200);
      reg_write(CFG_ADDR, CFG_RESET);
      enabled = apb_setup_cycle;
      wait_drain(2000);
    endtask

    // Heads wait at every input VC, and stall every router output, while their outputs are disabled
    task check_all_stalls();
      longint injected [2];
      longint enabled [2];
      longint drained;
      logic [31:0] data;
      hold_phase(1, CFG_RESET & ~32'h7, injected[0], enabled[0]);
      hold_phase(2, 32'h0, injected[1], enabled[1]);
      drained = bus.cycle;
      wait_cycles(20);
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < 5; p++) begin
          longint low;
          longint high;
          low = enabled[1] - injected[1] - 10;
          if (p == PORT_LOCAL || p == PORT_NORTH) low += enabled[0] - injected[0] - 40;
          high = drained - injected[0] + 15;
          reg_read(stalls_addr(k, p), data);
          if (data < 32'(low) || data > 32'(high))
            fail($sformatf("STALLS[%0d][%0d] is %0d, expected %0d to %0d", k, p, data, low, high));
        end
      end
      $display("config: STALLS of all 40 router outputs counted while outputs were disabled for %0d and %0d cycles",
               enabled[0] - injected[0], enabled[1] - injected[1]);
    endtask

    function longint count_tracked(longint first, longint last);
      longint total;
      total = 0;
      foreach (tracked[n]) if (tracked[n] >= first && tracked[n] <= last) total++;
      return total;
    endfunction

    task test_counters();
      logic [31:0] data;
      logic [31:0] base [8][5];
      int created;
      longint write_setup;
      longint write_done;
      logic [31:0] written;
      logic [31:0] previous;
      watchdog_cycles = 16000;
      load_case("tests/cases/counters.txt");
      delay_min = 1;
      delay_max = 3;
      // Reset values and read-back of a spread of registers
      reg_expect(CFG_ADDR, CFG_RESET, "CFG reset value");
      for (int n = 0; n < 8; n++) begin
        reg_expect(flits_addr(n, (n * 3) % 5), 32'd0, "FLITS reset value");
        reg_expect(stalls_addr(n, (n * 2) % 5), 32'd0, "STALLS reset value");
      end
      for (int n = 0; n < 8; n++) begin
        reg_write(flits_addr(n, n % 5), 32'h1000_0000 * n + 32'h0101 * n + 32'd7);
        reg_write(stalls_addr(7 - n, (n + 2) % 5), 32'ha5a5_0000 ^ (32'd1 << (n + 3)));
      end
      for (int n = 0; n < 8; n++) begin
        reg_expect(flits_addr(n, n % 5), 32'h1000_0000 * n + 32'h0101 * n + 32'd7, "FLITS write and read");
        reg_expect(stalls_addr(7 - n, (n + 2) % 5), 32'ha5a5_0000 ^ (32'd1 << (n + 3)), "STALLS write and read");
        reg_write(flits_addr(n, n % 5), 32'd0);
      end
      // Unmapped and misaligned addresses
      reg_expect_error(1'b0, 12'h004);
      reg_expect_error(1'b0, 12'h0fc);
      reg_expect_error(1'b0, 12'h128);
      reg_expect_error(1'b0, 12'h13c);
      reg_expect_error(1'b0, 12'h2e8);
      reg_expect_error(1'b0, 12'h300);
      reg_expect_error(1'b0, 12'hffc);
      reg_expect_error(1'b0, 12'h001);
      reg_expect_error(1'b0, 12'h102);
      reg_expect_error(1'b0, 12'h2e3);
      reg_expect_error(1'b1, 12'h001);
      reg_expect_error(1'b1, 12'h101);
      reg_expect_error(1'b1, 12'h128);
      reg_expect_error(1'b1, 12'h2e6);
      reg_expect(CFG_ADDR, CFG_RESET, "CFG after writes to unmapped addresses");
      reg_expect(flits_addr(0, 0), 32'd0, "FLITS[0][0] after a misaligned write");
      reg_expect(flits_addr(0, 4), 32'd0, "FLITS[0][4] after an unmapped write");
      reg_expect(flits_addr(1, 0), 32'd0, "FLITS[1][0] after an unmapped write");
      reg_expect(stalls_addr(7, 4), 32'd0, "STALLS[7][4] after a misaligned write");
      // Every router output counts its flits
      created = start_phase(0, bus.cycle);
      $display("counters: phase 0 sends %0d packets", created);
      wait_drain(3000);
      check_all_flit_counters(0, 1'b1);
      // Counters wrap from 0xFFFFFFFF to 0
      reg_write(flits_addr(2, PORT_LOCAL), 32'hffff_fff0);
      reg_write(flits_addr(7, PORT_EAST), 32'hffff_fff1);
      reg_write(flits_addr(3, PORT_EAST), 32'hffff_ffee);
      void'(start_phase(1, bus.cycle));
      wait_drain(2000);
      wait_cycles(20);
      reg_expect(flits_addr(2, PORT_LOCAL), 32'hffff_fff0 + 32'(model_count[1][2][PORT_LOCAL]), "FLITS[2][local] after wrapping");
      reg_expect(flits_addr(7, PORT_EAST), 32'hffff_fff1 + 32'(model_count[1][7][PORT_EAST]), "FLITS[7][east] after wrapping");
      reg_expect(flits_addr(3, PORT_EAST), 32'hffff_ffee + 32'(model_count[1][3][PORT_EAST]), "FLITS[3][east] after wrapping");
      if (model_count[1][2][PORT_LOCAL] < 16 || model_count[1][7][PORT_EAST] < 15 || model_count[1][3][PORT_EAST] < 18)
        fail("counters: the wrap traffic does not carry the counters past zero");
      // A write meeting events, then reads during increments
      tracked.delete();
      track_link = 5;
      track_cycles = 1'b1;
      void'(start_phase(2, bus.cycle));
      wait_cycles(60);
      written = 32'h0000_fff0;
      reg_write(flits_addr(5, PORT_LOCAL), written);
      write_setup = apb_setup_cycle;
      write_done = apb_done_cycle;
      previous = written;
      for (int n = 0; n < 5; n++) begin
        longint low;
        longint high;
        reg_read(flits_addr(5, PORT_LOCAL), data);
        low = count_tracked(write_done + 4, apb_setup_cycle - 14);
        high = count_tracked(write_setup - 14, apb_done_cycle + 3);
        if (data < written + 32'(low) || data > written + 32'(high))
          fail($sformatf("FLITS[5][local] read during increments is %h, expected %h to %h", data, written + 32'(low),
                         written + 32'(high)));
        if (data < previous) fail($sformatf("FLITS[5][local] went back from %h to %h", previous, data));
        previous = data;
        $display("counters: read during increments %h (window %h to %h)", data, written + 32'(low), written + 32'(high));
      end
      wait_drain(3000);
      wait_cycles(20);
      track_cycles = 1'b0;
      reg_read(flits_addr(5, PORT_LOCAL), data);
      begin
        longint low;
        longint high;
        low = count_tracked(write_done + 4, bus.cycle);
        high = count_tracked(write_setup - 14, bus.cycle);
        if (data < written + 32'(low) || data > written + 32'(high))
          fail($sformatf("FLITS[5][local] after a write during traffic is %h, expected %h to %h", data,
                         written + 32'(low), written + 32'(high)));
      end
      check_idle_credits();
    endtask

    // One step of the link agents in the middle of every cycle, with the watchdog
    function void step();
      int arrived [LINK_SLOTS];
      if (!finished && bus.cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
        finish_run();
      end
      if (!finished && outstanding > 0 && bus.cycle - last_progress > 3000) begin
        fail($sformatf("no progress for 3000 cycles with %0d deliveries outstanding", outstanding));
        finish_run();
      end
      if (bus.cycle % 1000 == 0)
        $display("cycle %0d: %0d flits sent, %0d received, %0d credits taken, %0d deliveries outstanding",
                 bus.cycle, flits_sent, flits_received, credits_taken, outstanding);
      if (!bus.rst_n) begin
        if (!agents_reset) enter_reset();
        check_quiet();
        drive_idle();
        if (junk_enable) drive_junk();
        return;
      end
      if (agents_reset) leave_reset();
      if (trace_link >= 0) trace();
      receive_flits();
      for (int link = 0; link < link_count; link++) begin
        arrived[link] = -1;
        if (bus.in_credit_valid[link] === 1'b1) arrived[link] = int'(bus.in_credit_vc[link]);
      end
      drive_sources();
      take_credits(arrived);
      drive_sink_credits();
      track_idle_classes();
      if (junk_enable) drive_startup_junk();
    endfunction

    // Print one link's activity, for debugging a failing run
    function void trace();
      int link;
      link = trace_link;
      if (bus.in_valid[link] === 1'b1)
        $display("trace cycle %0d: %s_in  vc %0d head %0d tail %0d %h", bus.cycle - 1, link_name(link), bus.in_vc[link],
                 bus.in_head[link], bus.in_tail[link], bus.in_flit[link]);
      if (bus.out_valid[link] === 1'b1)
        $display("trace cycle %0d: %s_out vc %0d head %0d tail %0d %h", bus.cycle, link_name(link), bus.out_vc[link],
                 bus.out_head[link], bus.out_tail[link], bus.out_flit[link]);
      if (bus.in_credit_valid[link] === 1'b1)
        $display("trace cycle %0d: %s_in  credit vc %0d", bus.cycle, link_name(link), bus.in_credit_vc[link]);
      if (bus.out_credit_valid[link] === 1'b1)
        $display("trace cycle %0d: %s_out credit vc %0d", bus.cycle - 1, link_name(link), bus.out_credit_vc[link]);
    endfunction

    // PREADY stays low while presetn is low
    function void apb_monitor();
      if (bus.presetn) presetn_fall_time = -1.0;
      else if (presetn_fall_time < 0.0) presetn_fall_time = $realtime;
      else if (!finished && $realtime > presetn_fall_time + 10.0 && $realtime > 40.0 && bus.apb_pready !== 1'b0)
        fail("apb_pready is high while presetn is low");
    endfunction

    function void finish_run();
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("trace=%d", trace_link));
      void'($value$plusargs("max_errors=%d", max_errors));
      $display("noc_row_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, bus.period_ns);
      initial_reset();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "random": test_random();
        "collision": test_collision();
        "end_agents": test_end_agents();
        "one_class": test_one_class();
        "credits": test_credits();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "config": test_config();
        "counters": test_counters();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finished = 1'b1;
      $display("cycle %0d: %0d heads checked against the VC rotation after an idle spell", bus.cycle, rotation_checked);
      $display("cycle %0d: %0d packets, %0d errors", bus.cycle, packets.size(), errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

    function new(virtual noc_row_tb_if bus);
      this.bus = bus;
    endfunction

  endclass

endpackage
