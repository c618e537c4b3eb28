-- Heliodor-NOC reservations of the final drop

const
  DEPTH: 2;
  PACKET_LENGTH: 2;

  -- reservation order of the outputs; south (4) and the exit (6) are not modelled
  ORDER_EAST: 1;
  ORDER_WEST: 2;
  ORDER_NORTH: 3;
  ORDER_LOCAL: 5;

  -- routers, A west of B
  ROUTER_A: 0;
  ROUTER_B: 1;

  -- inputs: local, the far row input (A west, B east) and the link from the other router
  LOCAL_IN: 0;
  OUTER_IN: 1;
  INNER_IN: 2;

  -- outputs: the link to the other router (A east, B west), north and local
  INNER_OUT: 0;
  NORTH_OUT: 1;
  LOCAL_OUT: 2;

type
  Router: 0..1;
  Input: 0..2;
  Output: 0..2;
  Rank: 0..2;
  Slot: 0..DEPTH - 1;
  Count: 0..DEPTH;
  Position: 0..6;
  Traffic: enum { NO_PACKET, TO_NORTH, TO_LOCAL, MULTICAST };

  ReturnChoice: 0..3;

var
  -- input VCs, one packet at a time, each entry holding its tail flag
  queue: array [Router] of array [Input] of array [Slot] of boolean;
  count: array [Router] of array [Input] of Count;
  allocated: array [Router] of array [Input] of boolean;
  starving: array [Router] of array [Input] of boolean;
  reserving: array [Router] of array [Input] of boolean;
  inner_to_local: array [Router] of boolean;

  -- outer traffic of the round, sent on to the other router's north or local output
  outer_traffic: array [Router] of Traffic;

  -- reservation, one per router for the one class
  held: array [Router] of array [Output] of boolean;

  -- output VCs, one per output
  credits: array [Router] of array [Output] of Count;
  free: array [Router] of array [Output] of boolean;
  owner: array [Router] of array [Output] of Input;

  -- north sinks
  sink_held: array [Router] of Count;

  -- allocation order, by the rank of its top input; undefined while no head waits
  allocation_top: array [Router] of Rank;

-- topology
function other(r: Router): Router;
begin
  return 1 - r;
end;

function position(r: Router; o: Output): Position;
begin
  if o = NORTH_OUT then
    return ORDER_NORTH;
  elsif o = LOCAL_OUT then
    return ORDER_LOCAL;
  elsif r = ROUTER_A then
    return ORDER_EAST;
  else
    return ORDER_WEST;
  end;
end;

-- Rank inputs by port number (local 0, west 3, east 4)
function ranked(r: Router; top: Rank; k: Rank): Input;
var slot: Rank;
begin
  slot := (top + k) % 3;
  if slot = 0 then
    return LOCAL_IN;
  elsif (slot = 1) = (r = ROUTER_A) then
    return OUTER_IN;
  else
    return INNER_IN;
  end;
end;

function branch(r: Router; i: Input; o: Output): boolean;
begin
  if i = LOCAL_IN then
    return o != LOCAL_OUT;
  elsif i = OUTER_IN then
    return o = INNER_OUT | (o = NORTH_OUT & outer_traffic[r] = MULTICAST);
  else
    return !isundefined(inner_to_local[r]) & o = (inner_to_local[r] ? LOCAL_OUT : NORTH_OUT);
  end;
end;

function multicast(r: Router; i: Input): boolean;
begin
  return i = LOCAL_IN | (i = OUTER_IN & outer_traffic[r] = MULTICAST);
end;

-- VC states
function open_output(r: Router; o: Output): boolean;
begin
  return free[r][o] & credits[r][o] >= PACKET_LENGTH;
end;

function waiting(r: Router; i: Input): boolean;
begin
  return count[r][i] > 0 & !allocated[r][i];
end;

function eligible(r: Router; i: Input): boolean;
begin
  if count[r][i] = 0 | !allocated[r][i] then
    return false;
  end;
  for o: Output do
    if branch(r, i, o) & credits[r][o] = 0 then
      return false;
    end;
  end;
  return true;
end;

function head_left(r: Router; i: Input): boolean;
begin
  return allocated[r][i] & (count[r][i] = 0 | queue[r][i][0]);
end;

function router_waits(r: Router): boolean;
begin
  return exists i: Input do waiting(r, i) end;
end;

function row_idle(): boolean;
begin
  return forall r: Router do
    sink_held[r] = 0 & forall i: Input do count[r][i] = 0 end
  end;
end;

-- reservation state
function holder_exists(r: Router): boolean;
begin
  return exists i: Input do reserving[r][i] end;
end;

-- Give the first unheld branch in the reservation order
function next_branch(r: Router; i: Input): Output;
var best: Output;
var found: boolean;
begin
  found := false;
  for o: Output do
    if branch(r, i, o) & !held[r][o] then
      if !found | position(r, o) < position(r, best) then
        best := o;
        found := true;
      end;
    end;
  end;
  assert found "reservation with every branch held";
  return best;
end;

-- Refuse a head that needs an output held for another head
function refused(r: Router; i: Input): boolean;
begin
  return waiting(r, i) & !reserving[r][i]
    & exists o: Output do branch(r, i, o) & held[r][o] end;
end;

-- Tick choice: a credit from each north sink
function return_choice(give: ReturnChoice; r: Router): boolean;
begin
  return (r = ROUTER_A ? give % 2 : give / 2) = 1;
end;

-- start of a round: the crossed case
procedure load_round(traffic_a: Traffic; traffic_b: Traffic);
var traffic: Traffic;
begin
  undefine queue;
  undefine owner;
  undefine allocation_top;
  undefine inner_to_local;
  for r: Router do
    traffic := r = ROUTER_A ? traffic_a : traffic_b;
    for i: Input do
      allocated[r][i] := false;
      starving[r][i] := false;
      reserving[r][i] := false;
      count[r][i] := 0;
      if i != OUTER_IN | traffic != NO_PACKET then
        queue[r][i][0] := false;
        queue[r][i][1] := true;
        count[r][i] := DEPTH;
      end;
    end;
    outer_traffic[r] := traffic;
    inner_to_local[r] := false;
    for o: Output do
      held[r][o] := false;
      free[r][o] := true;
    end;

    -- Fill the inner link with a packet for north, and hold back the north credits
    credits[r][INNER_OUT] := 0;
    credits[r][NORTH_OUT] := 0;
    credits[r][LOCAL_OUT] := DEPTH;
    sink_held[r] := DEPTH;
  end;
end;

ruleset traffic_a: Traffic; traffic_b: Traffic do
  startstate "crossed case"
  begin
    load_round(traffic_a, traffic_b);
  end;
end;

-- Load the crossed case again once the row is empty, so an empty row is not a deadlock
rule "next round"
  row_idle()
==>
begin
  load_round(outer_traffic[ROUTER_A], outer_traffic[ROUTER_B]);
end;

-- Start the allocation order where a head waits after a cycle with none
-- The order rotates in every cycle without a waiting head, so its value then
-- depends only on the cycle count, and any value is allowed.
ruleset r: Router; t: Rank do
  rule "order on first wait"
    isundefined(allocation_top[r]) & router_waits(r)
  ==>
  begin
    allocation_top[r] := t;
  end;
end;

-- Mark a waiting multicast head that passes the threshold, from the next cycle
ruleset r: Router; i: Input do
  rule "head starving"
    waiting(r, i) & multicast(r, i) & !starving[r][i]
  ==>
  begin
    starving[r][i] := true;
  end;
end;

-- One clock cycle of both routers, with the credits that the north sinks return in it
ruleset give: ReturnChoice do
rule "Tick"
  forall r: Router do
    (!return_choice(give, r) | sink_held[r] > 0)
    & (router_waits(r) -> !isundefined(allocation_top[r]))
  end
==>
var
  top: array [Router] of Rank;
  moved: array [Router] of array [Input] of boolean;
  front_tail: array [Router] of array [Input] of boolean;
  holder: array [Router] of Input;
  taking: array [Router] of boolean;
  take: array [Router] of Output;
  complete: array [Router] of boolean;
  requesting: array [Router] of array [Input] of boolean;
  granted: array [Router] of array [Output] of boolean;
  grant: array [Router] of array [Output] of Input;
  won: array [Router] of array [Input] of boolean;
  rotate: array [Router] of boolean;
  arrival_tail: array [Router] of boolean;
  arrival_to_local: array [Router] of boolean;
  arriving: array [Router] of boolean;
  i: Input;
  blocked: boolean;
begin
  undefine top;
  undefine holder;
  undefine take;
  undefine grant;
  undefine arrival_tail;
  undefine arrival_to_local;

  for r: Router do
    if router_waits(r) then
      top[r] := allocation_top[r];
    end;

    -- Move every eligible flit, since each output VC has one owner
    for n: Input do
      moved[r][n] := eligible(r, n);
      front_tail[r][n] := moved[r][n] & queue[r][n][0];
    end;

    -- Give the reservation to the oldest starving head, local first on a tie
    for k: Rank do
      i := ranked(r, 0, k);
      if reserving[r][i] then
        holder[r] := i;
      end;
    end;
    if isundefined(holder[r]) then
      for k: Rank do
        i := ranked(r, 0, k);
        if isundefined(holder[r]) & starving[r][i] then
          holder[r] := i;
        end;
      end;
    end;

    -- Take the next branch in order, ahead of other requests
    taking[r] := false;
    complete[r] := false;
    if !isundefined(holder[r]) then
      take[r] := next_branch(r, holder[r]);
      taking[r] := open_output(r, take[r]);
      complete[r] := taking[r];
      for o: Output do
        if branch(r, holder[r], o) & o != take[r] & !held[r][o] then
          complete[r] := false;
        end;
      end;
    end;

    -- Let every other head request that is not refused and finds room on each branch
    for n: Input do
      requesting[r][n] := waiting(r, n) & (isundefined(holder[r]) | n != holder[r]);
      for o: Output do
        if branch(r, n, o) then
          blocked := held[r][o] | (taking[r] & o = take[r]) | !open_output(r, o);
          if blocked then
            requesting[r][n] := false;
          end;
        end;
      end;
    end;

    -- Grant each output to its top-ranked requester in the allocation order
    for o: Output do
      granted[r][o] := false;
      if router_waits(r) then
        for k: Rank do
          i := ranked(r, top[r], k);
          if !granted[r][o] & requesting[r][i] & branch(r, i, o) then
            granted[r][o] := true;
            grant[r][o] := i;
          end;
        end;
      end;
    end;

    -- Allocate only with a grant on every branch
    for n: Input do
      won[r][n] := requesting[r][n];
      for o: Output do
        if branch(r, n, o) & (!granted[r][o] | grant[r][o] != n) then
          won[r][n] := false;
        end;
      end;
    end;
    assert (exists n: Input do requesting[r][n] end) -> (exists n: Input do won[r][n] end)
      "requesting head and no head allocated";
    cover "reservation completes" complete[r];
    cover "head allocated below a refused top-ranked head"
      !isundefined(top[r]) & refused(r, ranked(r, top[r], 0)) & exists n: Input do won[r][n] end;
    cover "allocated packet moves on a router with a held output"
      (exists o: Output do held[r][o] end) & exists n: Input do moved[r][n] end;

    -- Rotate when the top-ranked input is allocated or has no waiting head
    rotate[r] := false;
    if !isundefined(top[r]) then
      i := ranked(r, top[r], 0);
      rotate[r] := won[r][i] | (complete[r] & holder[r] = i) | !waiting(r, i);
    end;
  end;

  -- Move the forked flits
  for r: Router do
    arriving[r] := false;
  end;
  for r: Router do
    for n: Input do
      if moved[r][n] then
        for o: Output do
          if branch(r, n, o) then
            assert credits[r][o] > 0 "flit moved without a credit";
            assert owner[r][o] = n "flit on a VC that its packet does not own";
            if o = NORTH_OUT then
              credits[r][o] := credits[r][o] - 1;
              sink_held[r] := sink_held[r] + 1;
            elsif o = INNER_OUT then
              credits[r][o] := credits[r][o] - 1;
              arriving[other(r)] := true;
              arrival_tail[other(r)] := front_tail[r][n];
              arrival_to_local[other(r)] := n = OUTER_IN & outer_traffic[r] = TO_LOCAL;
            end;
            if front_tail[r][n] then
              free[r][o] := true;
              undefine owner[r][o];
            end;
          end;
        end;
        if count[r][n] = DEPTH then
          queue[r][n][0] := queue[r][n][1];
        else
          undefine queue[r][n][0];
        end;
        undefine queue[r][n][1];
        count[r][n] := count[r][n] - 1;
        if n = INNER_IN then
          credits[other(r)][INNER_OUT] := credits[other(r)][INNER_OUT] + 1;
        end;
        if front_tail[r][n] then
          allocated[r][n] := false;
          if n = INNER_IN then
            undefine inner_to_local[r];
          end;
        end;
      end;
    end;
  end;

  -- Write the flits that arrive on the inner links
  for r: Router do
    if arriving[r] then
      assert count[r][INNER_IN] < DEPTH "buffer overflow";
      queue[r][INNER_IN][count[r][INNER_IN]] := arrival_tail[r];
      if !arrival_tail[r] then
        inner_to_local[r] := arrival_to_local[r];
      end;
      count[r][INNER_IN] := count[r][INNER_IN] + 1;
    end;
  end;

  -- Take the allocated VCs
  for r: Router do
    for n: Input do
      if won[r][n] | (complete[r] & n = holder[r]) then
        for o: Output do
          if branch(r, n, o) then
            assert open_output(r, o) "VC allocated without room";
            assert !held[r][o] | (complete[r] & n = holder[r]) "VC allocated on a held output";
            free[r][o] := false;
            owner[r][o] := n;
          end;
        end;
        allocated[r][n] := true;
        starving[r][n] := false;
      end;
    end;

    -- Hold the taken branch, or end the reservation
    if complete[r] then
      reserving[r][holder[r]] := false;
      for o: Output do
        held[r][o] := false;
      end;
    elsif !isundefined(holder[r]) then
      reserving[r][holder[r]] := true;
      if taking[r] then
        held[r][take[r]] := true;
      end;
    end;

    -- Rotate the allocation order, which stops on a top-ranked head that is not allocated
    if !router_waits(r) then
      undefine allocation_top[r];
    elsif !isundefined(top[r]) then
      allocation_top[r] := rotate[r] ? (top[r] + 1) % 3 : top[r];
    end;
  end;

  -- Count the credits that the north sinks return
  for r: Router do
    if return_choice(give, r) then
      sink_held[r] := sink_held[r] - 1;
      credits[r][NORTH_OUT] := credits[r][NORTH_OUT] + 1;
    end;
  end;
end;
end;

-- credits
invariant "credits conserved"
  forall r: Router do
    credits[r][INNER_OUT] + count[other(r)][INNER_IN] = DEPTH
    & credits[r][NORTH_OUT] + sink_held[r] = DEPTH
    & credits[r][LOCAL_OUT] = DEPTH
  end;

-- output VC owners
invariant "owner only while busy"
  forall r: Router do forall o: Output do
    free[r][o] = isundefined(owner[r][o])
  end end;

invariant "allocated packet owns its VCs"
  forall r: Router do forall i: Input do forall o: Output do
    (allocated[r][i] & branch(r, i, o)) -> (!isundefined(owner[r][o]) & owner[r][o] = i)
  end end end;

invariant "every owner is allocated"
  forall r: Router do forall o: Output do
    !isundefined(owner[r][o]) -> (allocated[r][owner[r][o]] & branch(r, owner[r][o], o))
  end end;

invariant "head first"
  forall r: Router do forall i: Input do
    waiting(r, i) -> !queue[r][i][0]
  end end;

invariant "room for the rest of the packet"
  forall r: Router do forall i: Input do forall o: Output do
    (allocated[r][i] & branch(r, i, o))
      -> credits[r][o] >= (head_left(r, i) ? PACKET_LENGTH - 1 : PACKET_LENGTH)
  end end end;

-- reservations
invariant "at most one reservation per class in a router"
  forall r: Router do forall i: Input do forall j: Input do
    (reserving[r][i] & reserving[r][j]) -> i = j
  end end end;

invariant "reservation belongs to a starving multicast head"
  forall r: Router do forall i: Input do
    reserving[r][i] -> (waiting(r, i) & starving[r][i] & multicast(r, i))
  end end;

invariant "held output belongs to the reservation"
  forall r: Router do forall o: Output do
    held[r][o] -> exists i: Input do reserving[r][i] & branch(r, i, o) end
  end end;

invariant "reservation holds a prefix of its branches in the order"
  forall r: Router do forall i: Input do forall o: Output do forall e: Output do
    (reserving[r][i] & branch(r, i, e) & held[r][o] & position(r, e) < position(r, o))
      -> held[r][e]
  end end end end;

invariant "held output is allocated to nobody and keeps its room"
  forall r: Router do forall o: Output do
    held[r][o] -> (isundefined(owner[r][o]) & open_output(r, o))
  end end;

-- scenarios that the checks must reach
cover "reservation holds an output"
  exists r: Router do exists o: Output do held[r][o] end end;

cover "top-ranked head refused"
  exists r: Router do
    !isundefined(allocation_top[r]) & refused(r, ranked(r, allocation_top[r], 0))
  end;

cover "starving head waits for the reservation"
  exists r: Router do exists i: Input do
    starving[r][i] & !reserving[r][i] & holder_exists(r)
  end end;

cover "reservations in both routers"
  forall r: Router do holder_exists(r) end;

-- progress
liveness "every reservation ends"
  forall r: Router do !holder_exists(r) end;
