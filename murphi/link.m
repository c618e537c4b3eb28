-- Heliodor-NOC link protocol

const
  -- sizes
  CLASS_COUNT: 1;
  VCS_PER_CLASS: 1;
  VC_COUNT: CLASS_COUNT * VCS_PER_CLASS;
  VC_DEPTH: 3;
  PACKET_LENGTH: 2;
  ALLOCATION_CREDITS: PACKET_LENGTH;

  -- traffic that the agents may offer
  UNICAST: true;
  SHORT_PACKETS: false;

  -- ports
  AGENT_IN: 0;
  PEER_IN: 1;
  EJECT_OUT: 0;
  PEER_OUT: 1;
  LINK_VC_COUNT: 4 * VC_COUNT;

type
  Node: 0..1;
  Class: 0..CLASS_COUNT - 1;
  Vc: 0..VC_COUNT - 1;
  Port: 0..1;
  LinkVc: 0..LINK_VC_COUNT - 1;
  Index: 0..PACKET_LENGTH - 1;
  Length: 1..PACKET_LENGTH;
  Depth: 0..VC_DEPTH;
  Slot: 0..VC_DEPTH - 1;
  Backlog: 0..7;

  Flit: record
    source: Node;
    index: Index;
    tail: boolean;
    class: Class;
    bitmap: array [Node] of boolean;
  end;

  OpenPacket: record
    source: Node;
    next_index: Index;
  end;

var
  -- router inputs, one entry per input VC
  queue: array [LinkVc] of array [Slot] of Flit;
  count: array [LinkVc] of Depth;
  owed: array [LinkVc] of Depth;
  open: array [LinkVc] of OpenPacket;
  allocated: array [LinkVc] of boolean;
  branch: array [LinkVc] of array [Port] of boolean;
  out_vc: array [LinkVc] of array [Port] of Vc;

  -- router outputs, one entry per output VC
  owner: array [LinkVc] of LinkVc;
  credits: array [LinkVc] of Depth;
  pointer: array [Node] of array [Port] of array [Class] of Vc;

  -- edge agents
  agent_credits: array [Node] of array [Vc] of Depth;
  agent_active: array [Node] of boolean;
  agent_vc: array [Node] of Vc;
  agent_length: array [Node] of Length;
  agent_next: array [Node] of Index;
  sink_open: array [Node] of array [Vc] of OpenPacket;

  -- packets sent to a destination and not yet delivered there
  undelivered: array [Node] of array [Node] of Backlog;

-- index functions
function link_vc(n: Node; p: Port; v: Vc): LinkVc;
begin
  return (n * 2 + p) * VC_COUNT + v;
end;

function node_of(x: LinkVc): Node;
begin
  return x / (2 * VC_COUNT);
end;

function port_of(x: LinkVc): Port;
begin
  return (x / VC_COUNT) % 2;
end;

function vc_of(x: LinkVc): Vc;
begin
  return x % VC_COUNT;
end;

function other(n: Node): Node;
begin
  return 1 - n;
end;

function vc_class(v: Vc): Class;
begin
  return v / VCS_PER_CLASS;
end;

function destination_of(n: Node; o: Port): Node;
begin
  if o = EJECT_OUT then
    return n;
  else
    return other(n);
  end;
end;

-- receiver checks, shared by router inputs and sinks
procedure accept_flit(var packet: OpenPacket; v: Vc; f: Flit);
begin
  if f.index = 0 then
    if !isundefined(packet.source) then
      error "head flit on a VC with an open packet";
    end;
    if f.class != vc_class(v) then
      error "packet changed its class";
    end;
  else
    if isundefined(packet.source) then
      error "data flit on a VC with no open packet";
    end;
    if f.source != packet.source then
      error "data flit of another packet";
    end;
    if f.index != packet.next_index then
      error "data flit out of order";
    end;
  end;
  if f.index = PACKET_LENGTH - 1 & !f.tail then
    error "packet longer than the allocated room";
  end;

  if f.tail then
    undefine packet;
  else
    packet.source := f.source;
    packet.next_index := f.index + 1;
  end;
end;

-- receive at a router input
procedure receive_router(n: Node; p: Port; v: Vc; f: Flit);
var x: LinkVc;
begin
  x := link_vc(n, p, v);
  if count[x] = VC_DEPTH then
    error "flit without a credit";
  end;
  accept_flit(open[x], v, f);
  if f.index = 0 & p = PEER_IN then
    if f.bitmap[other(n)] | !f.bitmap[n] then
      error "replica carries the wrong bitmap";
    end;
  end;
  queue[x][count[x]] := f;
  count[x] := count[x] + 1;
end;

-- receive at an end agent, which takes every flit at once
procedure receive_sink(d: Node; v: Vc; f: Flit);
begin
  accept_flit(sink_open[d][v], v, f);
  if f.index = 0 then
    if !f.bitmap[d] | f.bitmap[other(d)] then
      error "replica carries the wrong bitmap";
    end;
    if undelivered[f.source][d] = 0 then
      error "packet delivered twice";
    end;
    undelivered[f.source][d] := undelivered[f.source][d] - 1;
  end;
end;

-- credit arriving at a sender
procedure take_credit(var counter: Depth);
begin
  if counter = VC_DEPTH then
    error "credit with nothing outstanding";
  end;
  counter := counter + 1;
end;

-- free VC of a class with whole-packet room, in rotation
function vc_ready(y: LinkVc): boolean;
begin
  return isundefined(owner[y])
         & (port_of(y) = EJECT_OUT | credits[y] >= ALLOCATION_CREDITS);
end;

function pick_vc(n: Node; o: Port; c: Class): Vc;
var w: Vc;
begin
  w := pointer[n][o][c];
  for k: 1..VCS_PER_CLASS do
    w := c * VCS_PER_CLASS + (w - c * VCS_PER_CLASS + 1) % VCS_PER_CLASS;
    if vc_ready(link_vc(n, o, w)) then
      return w;
    end;
  end;
  return pointer[n][o][c];
end;

function can_allocate(x: LinkVc): boolean;
var n: Node;
begin
  if count[x] = 0 | allocated[x] then
    return false;
  end;
  n := node_of(x);
  for o: Port do
    if queue[x][0].bitmap[destination_of(n, o)]
       & !vc_ready(link_vc(n, o, pick_vc(n, o, queue[x][0].class))) then
      return false;
    end;
  end;
  return true;
end;

function can_forward(x: LinkVc): boolean;
begin
  if count[x] = 0 | !allocated[x] then
    return false;
  end;
  if branch[x][PEER_OUT] & credits[link_vc(node_of(x), PEER_OUT, out_vc[x][PEER_OUT])] = 0 then
    return false;
  end;
  return true;
end;

function agent_can_send(n: Node): boolean;
begin
  return agent_active[n] & agent_credits[n][agent_vc[n]] > 0;
end;

-- progress that needs no new packet
function can_progress(): boolean;
begin
  for n: Node do
    if agent_can_send(n) then
      return true;
    end;
  end;
  for x: LinkVc do
    if can_allocate(x) | can_forward(x) | owed[x] > 0 then
      return true;
    end;
  end;
  return false;
end;

function flits_waiting(): boolean;
begin
  for n: Node do
    if agent_active[n] then
      return true;
    end;
  end;
  for x: LinkVc do
    if count[x] > 0 then
      return true;
    end;
  end;
  return false;
end;

function network_empty(): boolean;
begin
  for n: Node do
    if agent_active[n] then
      return false;
    end;
  end;
  for x: LinkVc do
    if count[x] > 0 | owed[x] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- reset: senders hold no credit, receivers owe the whole allowance
startstate "reset"
begin
  undefine queue;
  undefine open;
  undefine branch;
  undefine out_vc;
  undefine owner;
  undefine credits;
  for x: LinkVc do
    count[x] := 0;
    owed[x] := VC_DEPTH;
    allocated[x] := false;
    if port_of(x) = PEER_OUT then
      credits[x] := 0;
    end;
  end;
  for n: Node do
    for o: Port do
      for c: Class do
        pointer[n][o][c] := c * VCS_PER_CLASS + VCS_PER_CLASS - 1;
      end;
    end;
    for v: Vc do
      agent_credits[n][v] := 0;
    end;
    agent_active[n] := false;
    for d: Node do
      undelivered[n][d] := 0;
    end;
  end;
  undefine agent_vc;
  undefine agent_length;
  undefine agent_next;
  undefine sink_open;
end;

-- agent sends a head on any VC that holds a credit
ruleset n: Node; v: Vc; to_local: boolean; to_peer: boolean; length: Length do
  rule "agent sends head"
    !agent_active[n] & agent_credits[n][v] > 0
    & (to_local | to_peer) & (UNICAST | to_local & to_peer)
    & (SHORT_PACKETS | length = PACKET_LENGTH)
  ==>
  var f: Flit;
  begin
    f.source := n;
    f.index := 0;
    f.tail := length = 1;
    f.class := vc_class(v);
    f.bitmap[n] := to_local;
    f.bitmap[other(n)] := to_peer;
    for d: Node do
      if f.bitmap[d] then
        undelivered[n][d] := undelivered[n][d] + 1;
      end;
    end;
    agent_credits[n][v] := agent_credits[n][v] - 1;
    receive_router(n, AGENT_IN, v, f);

    if length > 1 then
      agent_active[n] := true;
      agent_vc[n] := v;
      agent_length[n] := length;
      agent_next[n] := 1;
    end;
  end;
end;

-- agent sends the next data flit
ruleset n: Node do
  rule "agent sends data flit"
    agent_can_send(n)
  ==>
  var f: Flit;
  begin
    undefine f;
    f.source := n;
    f.index := agent_next[n];
    f.tail := agent_next[n] = agent_length[n] - 1;
    agent_credits[n][agent_vc[n]] := agent_credits[n][agent_vc[n]] - 1;
    receive_router(n, AGENT_IN, agent_vc[n], f);

    if f.tail then
      agent_active[n] := false;
      undefine agent_vc[n];
      undefine agent_length[n];
      undefine agent_next[n];
    else
      agent_next[n] := agent_next[n] + 1;
    end;
  end;
end;

-- VC allocation, on every branch or on none
ruleset x: LinkVc do
  rule "router allocates VCs"
    can_allocate(x)
  ==>
  var n: Node;
  var w: Vc;
  begin
    n := node_of(x);
    for o: Port do
      branch[x][o] := queue[x][0].bitmap[destination_of(n, o)];
      if branch[x][o] then
        w := pick_vc(n, o, queue[x][0].class);
        out_vc[x][o] := w;
        owner[link_vc(n, o, w)] := x;
        pointer[n][o][queue[x][0].class] := w;
      end;
    end;
    allocated[x] := true;
  end;
end;

-- switch and fork: the flit leaves on every branch at once
ruleset x: LinkVc do
  rule "router forwards flit"
    can_forward(x)
  ==>
  var n: Node;
  var f: Flit;
  var replica: Flit;
  var y: LinkVc;
  begin
    n := node_of(x);
    f := queue[x][0];
    for s: 0..VC_DEPTH - 2 do
      queue[x][s] := queue[x][s + 1];
    end;
    undefine queue[x][VC_DEPTH - 1];
    count[x] := count[x] - 1;
    owed[x] := owed[x] + 1;

    for o: Port do
      if branch[x][o] then
        y := link_vc(n, o, out_vc[x][o]);
        replica := f;
        if f.index = 0 then
          for d: Node do
            replica.bitmap[d] := f.bitmap[d] & d = destination_of(n, o);
          end;
        end;
        if o = EJECT_OUT then
          receive_sink(n, out_vc[x][o], replica);
        else
          credits[y] := credits[y] - 1;
          receive_router(other(n), PEER_IN, out_vc[x][o], replica);
        end;
        if f.tail then
          undefine owner[y];
        end;
      end;
    end;

    if f.tail then
      allocated[x] := false;
      undefine branch[x];
      undefine out_vc[x];
    end;
  end;
end;

-- owed credit return
ruleset x: LinkVc do
  rule "router returns credit"
    owed[x] > 0
  ==>
  begin
    owed[x] := owed[x] - 1;
    if port_of(x) = AGENT_IN then
      take_credit(agent_credits[node_of(x)][vc_of(x)]);
    else
      take_credit(credits[link_vc(other(node_of(x)), PEER_OUT, vc_of(x))]);
    end;
  end;
end;

-- sender credits, stored flits and owed credits add up to the allowance
invariant "credits conserved"
  forall n: Node do
    forall v: Vc do
      agent_credits[n][v] + count[link_vc(n, AGENT_IN, v)] + owed[link_vc(n, AGENT_IN, v)] = VC_DEPTH
      & credits[link_vc(n, PEER_OUT, v)] + count[link_vc(other(n), PEER_IN, v)]
        + owed[link_vc(other(n), PEER_IN, v)] = VC_DEPTH
    end
  end;

-- one packet per downstream VC, from allocation to tail
function owner_consistent(y: LinkVc): boolean;
var x: LinkVc;
var o: Port;
begin
  if isundefined(owner[y]) then
    return true;
  end;
  x := owner[y];
  o := port_of(y);
  return allocated[x] & node_of(x) = node_of(y) & branch[x][o] & out_vc[x][o] = vc_of(y);
end;

function branches_owned(x: LinkVc): boolean;
begin
  if !allocated[x] then
    return true;
  end;
  for o: Port do
    if branch[x][o] & owner[link_vc(node_of(x), o, out_vc[x][o])] != x then
      return false;
    end;
  end;
  return true;
end;

invariant "one owner per downstream VC"
  forall x: LinkVc do owner_consistent(x) & branches_owned(x) end;

-- some flit can move whenever any is waiting
invariant "a waiting flit can move"
  flits_waiting() -> can_progress();

-- a drained network has delivered every packet to its destinations
invariant "drained network delivered every packet"
  network_empty() -> forall s: Node do forall d: Node do undelivered[s][d] = 0 end end;

liveness "network can drain"
  network_empty();
