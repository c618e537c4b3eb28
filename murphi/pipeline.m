-- Heliodor-NOC router pipeline

const
  INPUT_COUNT: 2;
  OUTPUT_COUNT: 2;
  INPUT_VC_COUNT: 1;
  VC_COUNT: 2;
  DEPTH: 2;
  PACKET_LENGTH: 2;

  -- link partner choices in a cycle: nothing, or a flit (VC and branches) or a credit (VC)
  SEND_CHOICES: 1 + INPUT_VC_COUNT * 3;
  RETURN_CHOICES: 1 + VC_COUNT;

type
  Input: 0..INPUT_COUNT - 1;
  Output: 0..OUTPUT_COUNT - 1;
  InputVc: 0..INPUT_VC_COUNT - 1;
  Vc: 0..VC_COUNT - 1;
  Slot: 0..DEPTH - 1;
  Count: 0..DEPTH;
  Branches: 1..3;
  SendChoice: 0..SEND_CHOICES - 1;
  SendCases: 0..SEND_CHOICES * SEND_CHOICES - 1;
  ReturnChoice: 0..RETURN_CHOICES - 1;
  ReturnCases: 0..RETURN_CHOICES * RETURN_CHOICES - 1;
  Mask: array [Output] of boolean;

  Entry: record
    tail: boolean;
    mask: Mask;
  end;

  Packet: record
    input: Input;
    vc: InputVc;
  end;

var
  -- senders
  sender_credits: array [Input] of array [InputVc] of Count;
  sender_open: array [Input] of array [InputVc] of boolean;

  -- input VCs
  queue: array [Input] of array [InputVc] of array [Slot] of Entry;
  count: array [Input] of array [InputVc] of Count;
  owed: array [Input] of array [InputVc] of Count;
  allocated: array [Input] of array [InputVc] of boolean;
  packet_mask: array [Input] of array [InputVc] of Mask;
  out_vc: array [Input] of array [InputVc] of array [Output] of Vc;
  switch_next: array [Input] of InputVc;
  allocation_next: array [Input] of InputVc;
  credit_next: array [Input] of InputVc;

  -- output VCs
  credits: array [Output] of array [Vc] of Count;
  free: array [Output] of array [Vc] of boolean;
  owner: array [Output] of array [Vc] of Packet;
  vc_next: array [Output] of Vc;

  -- downstream receivers
  held: array [Output] of array [Vc] of Count;
  receiving: array [Output] of array [Vc] of Packet;

  -- shared orders, by top-ranked input
  switch_top: Input;
  allocation_top: Input;

-- ranking and rotation
function ranked(top: Input; k: 0..INPUT_COUNT - 1): Input;
begin
  return (top + k) % INPUT_COUNT;
end;

function following(v: Vc; k: Vc): Vc;
begin
  return (v + k) % VC_COUNT;
end;

function following_input(v: InputVc; k: InputVc): InputVc;
begin
  return (v + k) % INPUT_VC_COUNT;
end;

function after_input(v: InputVc): InputVc;
begin
  return (v + 1) % INPUT_VC_COUNT;
end;

function same_packet(p: Packet; i: Input; v: InputVc): boolean;
begin
  return !isundefined(p.input) & p.input = i & p.vc = v;
end;

-- VC states
function has_room(o: Output; d: Vc): boolean;
begin
  return free[o][d] & credits[o][d] >= PACKET_LENGTH;
end;

function eligible(i: Input; v: InputVc): boolean;
begin
  if count[i][v] = 0 | !allocated[i][v] then
    return false;
  end;
  for o: Output do
    if packet_mask[i][v][o] & credits[o][out_vc[i][v][o]] = 0 then
      return false;
    end;
  end;
  return true;
end;

function waiting(i: Input; v: InputVc): boolean;
begin
  return count[i][v] > 0 & !allocated[i][v];
end;

function fits(i: Input; v: InputVc): boolean;
begin
  if !waiting(i, v) then
    return false;
  end;
  for o: Output do
    if queue[i][v][0].mask[o] & !(exists d: Vc do has_room(o, d) end) then
      return false;
    end;
  end;
  return true;
end;

function head_sent(i: Input; v: InputVc): boolean;
begin
  return allocated[i][v] & (count[i][v] = 0 | queue[i][v][0].tail);
end;

-- link partners, one choice for each of the two links
function send_choice(sends: SendCases; i: Input): SendChoice;
begin
  return i = 0 ? sends % SEND_CHOICES : sends / SEND_CHOICES;
end;

function return_choice(returns: ReturnCases; o: Output): ReturnChoice;
begin
  return o = 0 ? returns % RETURN_CHOICES : returns / RETURN_CHOICES;
end;

function send_vc(send: SendChoice): InputVc;
begin
  return (send - 1) / 3;
end;

function send_branches(send: SendChoice): Branches;
begin
  return (send - 1) % 3 + 1;
end;

-- Let a sender send only with a credit, and a data flit only with branch choice 1
-- A sender that has sent a head sends its tail as soon as it holds a credit, as
-- the link rules demand. This also keeps the state space small.
function legal_send(i: Input; send: SendChoice): boolean;
begin
  if send = 0 then
    return !exists v: InputVc do sender_open[i][v] & sender_credits[i][v] > 0 end;
  end;
  if sender_credits[i][send_vc(send)] = 0 then
    return false;
  end;
  return !sender_open[i][send_vc(send)] | send_branches(send) = 1;
end;

function legal_return(o: Output; give: ReturnChoice): boolean;
begin
  return give = 0 | held[o][give - 1] > 0;
end;

-- start-up
procedure clear_router();
begin
  undefine queue;
  undefine packet_mask;
  undefine out_vc;
  undefine owner;
  undefine receiving;
  for i: Input do
    switch_next[i] := 0;
    allocation_next[i] := 0;
    credit_next[i] := 0;
    for v: InputVc do
      sender_credits[i][v] := 0;
      sender_open[i][v] := false;
      count[i][v] := 0;
      owed[i][v] := DEPTH;
      allocated[i][v] := false;
    end;
  end;
  for o: Output do
    vc_next[o] := 0;
    for d: Vc do
      credits[o][d] := 0;
      free[o][d] := true;
      held[o][d] := DEPTH;
    end;
  end;
  switch_top := 0;
  allocation_top := 0;
end;

-- Load a whole multicast packet on VC 0 of input i, ready for the link
procedure load_multicast(i: Input);
begin
  for s: Slot do
    queue[i][0][s].tail := s = DEPTH - 1;
    if s = 0 then
      queue[i][0][s].mask[0] := true;
      queue[i][0][s].mask[1] := true;
    end;
  end;
  count[i][0] := DEPTH;
  owed[i][0] := 0;
  for v: InputVc do
    if v != 0 then
      owed[i][v] := 0;
      sender_credits[i][v] := DEPTH;
    end;
  end;
end;

-- Give every output all its credits back
procedure settle_outputs();
begin
  for o: Output do
    for d: Vc do
      credits[o][d] := DEPTH;
      held[o][d] := 0;
    end;
  end;
end;

startstate "reset"
begin
  clear_router();
end;

-- Crossed multicast packets, allocated (split switch grants)
ruleset top: Input do
  startstate "crossed multicasts allocated"
  begin
    clear_router();
    settle_outputs();
    for i: Input do
      load_multicast(i);
      allocated[i][0] := true;
      packet_mask[i][0] := queue[i][0][0].mask;
      for o: Output do
        out_vc[i][0][o] := i;
        free[o][i] := false;
        owner[o][i].input := i;
        owner[o][i].vc := 0;
      end;
    end;
    switch_top := top;
  end;
end;

-- Crossed multicast heads, waiting (split VC grants)
ruleset top: Input do
  startstate "crossed multicasts waiting"
  begin
    clear_router();
    settle_outputs();
    for i: Input do
      load_multicast(i);
    end;
    allocation_top := top;
  end;
end;

-- One clock cycle of the router, with what the link partners do in it
ruleset sends: SendCases; returns: ReturnCases do
rule "Tick"
  forall i: Input do legal_send(i, send_choice(sends, i)) end
  & forall o: Output do legal_return(o, return_choice(returns, o)) end
==>
var
  send: SendChoice;
  give: ReturnChoice;
  offered: array [Input] of boolean;
  offer: array [Input] of InputVc;
  switch_granted: array [Output] of boolean;
  switch_grant: array [Output] of Input;
  moved: array [Input] of boolean;
  head_waiting: array [Input] of boolean;
  requesting: array [Input] of boolean;
  request: array [Input] of InputVc;
  request_mask: array [Input] of Mask;
  allocation_granted: array [Output] of boolean;
  allocation_grant: array [Output] of Input;
  won: array [Input] of boolean;
  pick: array [Output] of Vc;
  returning: array [Input] of boolean;
  return_vc: array [Input] of InputVc;
  v: InputVc;
  d: Vc;
  i: Input;
  front: Entry;
begin
  -- Offer one eligible VC per input
  for n: Input do
    offered[n] := false;
    for k: InputVc do
      if !offered[n] & eligible(n, following_input(switch_next[n], k)) then
        offered[n] := true;
        offer[n] := following_input(switch_next[n], k);
      end;
    end;
  end;

  -- Grant each output to its top-ranked requester in the switch order
  for o: Output do
    switch_granted[o] := false;
    for k: Input do
      i := ranked(switch_top, k);
      if !switch_granted[o] & offered[i] then
        if packet_mask[i][offer[i]][o] then
          switch_granted[o] := true;
          switch_grant[o] := i;
        end;
      end;
    end;
  end;

  -- Fork only with a grant on every branch
  for n: Input do
    moved[n] := offered[n];
    if offered[n] then
      for o: Output do
        if packet_mask[n][offer[n]][o] & switch_grant[o] != n then
          moved[n] := false;
        end;
      end;
    end;
  end;
  assert (exists n: Input do offered[n] end) -> (exists n: Input do moved[n] end)
    "eligible flit and no flit moved";

  -- Offer one waiting head per input
  for n: Input do
    head_waiting[n] := exists w: InputVc do waiting(n, w) end;
    requesting[n] := false;
    for k: InputVc do
      if !requesting[n] & fits(n, following_input(allocation_next[n], k)) then
        requesting[n] := true;
        request[n] := following_input(allocation_next[n], k);
        request_mask[n] := queue[n][request[n]][0].mask;
      end;
    end;
  end;

  -- Grant each output to its top-ranked requester in the allocation order
  for o: Output do
    allocation_granted[o] := false;
    for k: Input do
      i := ranked(allocation_top, k);
      if !allocation_granted[o] & requesting[i] then
        if request_mask[i][o] then
          allocation_granted[o] := true;
          allocation_grant[o] := i;
        end;
      end;
    end;
  end;

  -- Allocate only with a grant on every branch
  for n: Input do
    won[n] := requesting[n];
    if requesting[n] then
      for o: Output do
        if request_mask[n][o] & allocation_grant[o] != n then
          won[n] := false;
        end;
      end;
    end;
  end;
  assert (exists n: Input do requesting[n] end) -> (exists n: Input do won[n] end)
    "requesting head and no head allocated";

  -- Pick the next free VC with room on each output that allocates
  undefine pick;
  for o: Output do
    if allocation_granted[o] & won[allocation_grant[o]] then
      for k: Vc do
        if isundefined(pick[o]) & has_room(o, following(vc_next[o], k)) then
          pick[o] := following(vc_next[o], k);
        end;
      end;
      assert !isundefined(pick[o]) "allocated output without a VC";
    end;
  end;

  -- Pick one owed credit per input
  for n: Input do
    returning[n] := false;
    for k: InputVc do
      if !returning[n] & owed[n][following_input(credit_next[n], k)] > 0 then
        returning[n] := true;
        return_vc[n] := following_input(credit_next[n], k);
      end;
    end;
  end;

  -- Return owed credits
  for n: Input do
    if returning[n] then
      owed[n][return_vc[n]] := owed[n][return_vc[n]] - 1;
      sender_credits[n][return_vc[n]] := sender_credits[n][return_vc[n]] + 1;
      credit_next[n] := after_input(return_vc[n]);
    end;
  end;

  -- Move the forked flits
  for n: Input do
    if moved[n] then
      v := offer[n];
      front := queue[n][v][0];
      for o: Output do
        if packet_mask[n][v][o] then
          d := out_vc[n][v][o];
          assert credits[o][d] > 0 "flit moved without a credit";
          assert same_packet(owner[o][d], n, v) "flit on a VC that its packet does not own";
          if front.tail then
            assert same_packet(receiving[o][d], n, v) "tail without its head";
            undefine receiving[o][d];
            free[o][d] := true;
            undefine owner[o][d];
          else
            assert isundefined(receiving[o][d].input) "head inside another packet";
            receiving[o][d].input := n;
            receiving[o][d].vc := v;
          end;
          credits[o][d] := credits[o][d] - 1;
          held[o][d] := held[o][d] + 1;
        end;
      end;

      if front.tail then
        allocated[n][v] := false;
        undefine packet_mask[n][v];
        undefine out_vc[n][v];
      end;
      for s: Slot do
        if s < DEPTH - 1 then
          queue[n][v][s] := queue[n][v][s + 1];
        end;
      end;
      undefine queue[n][v][DEPTH - 1];
      count[n][v] := count[n][v] - 1;
      owed[n][v] := owed[n][v] + 1;
      switch_next[n] := after_input(v);
    end;
  end;

  -- Take the allocated VCs
  for n: Input do
    if won[n] then
      v := request[n];
      allocated[n][v] := true;
      packet_mask[n][v] := request_mask[n];
      for o: Output do
        if request_mask[n][o] then
          d := pick[o];
          out_vc[n][v][o] := d;
          free[o][d] := false;
          owner[o][d].input := n;
          owner[o][d].vc := v;
          vc_next[o] := following(d, 1);
        end;
      end;
      allocation_next[n] := after_input(v);
    elsif requesting[n] then
      allocation_next[n] := request[n];
    end;
  end;

  -- Rotate the shared orders
  if moved[switch_top] | !offered[switch_top] then
    switch_top := ranked(switch_top, 1);
  end;
  if won[allocation_top] | !head_waiting[allocation_top] then
    allocation_top := ranked(allocation_top, 1);
  end;

  -- Write the flit that each sender puts on its link
  for n: Input do
    send := send_choice(sends, n);
    if send != 0 then
      v := send_vc(send);
      assert count[n][v] < DEPTH "buffer overflow";
      queue[n][v][count[n][v]].tail := sender_open[n][v];
      if !sender_open[n][v] then
        queue[n][v][count[n][v]].mask[0] := send_branches(send) != 2;
        queue[n][v][count[n][v]].mask[1] := send_branches(send) != 1;
      end;
      count[n][v] := count[n][v] + 1;
      sender_credits[n][v] := sender_credits[n][v] - 1;
      sender_open[n][v] := !sender_open[n][v];
    end;
  end;

  -- Count the credit that each receiver returns
  for o: Output do
    give := return_choice(returns, o);
    if give != 0 then
      held[o][give - 1] := held[o][give - 1] - 1;
      credits[o][give - 1] := credits[o][give - 1] + 1;
    end;
  end;
end;
end;

invariant "input credits conserved"
  forall i: Input do forall v: InputVc do
    sender_credits[i][v] + count[i][v] + owed[i][v] = DEPTH
  end end;

invariant "output credits conserved"
  forall o: Output do forall d: Vc do
    credits[o][d] + held[o][d] = DEPTH
  end end;

invariant "owner only while busy"
  forall o: Output do forall d: Vc do
    free[o][d] = isundefined(owner[o][d].input)
  end end;

invariant "allocated packet owns its VCs"
  forall i: Input do forall v: InputVc do forall o: Output do
    (allocated[i][v] & packet_mask[i][v][o])
      -> (!free[o][out_vc[i][v][o]] & same_packet(owner[o][out_vc[i][v][o]], i, v))
  end end end;

invariant "every owner is allocated"
  forall o: Output do forall d: Vc do
    !isundefined(owner[o][d].input)
      -> (allocated[owner[o][d].input][owner[o][d].vc]
          & packet_mask[owner[o][d].input][owner[o][d].vc][o]
          & out_vc[owner[o][d].input][owner[o][d].vc][o] = d)
  end end;

invariant "replicas leave together"
  forall i: Input do forall v: InputVc do forall o: Output do
    (allocated[i][v] & packet_mask[i][v][o])
      -> (head_sent(i, v) = same_packet(receiving[o][out_vc[i][v][o]], i, v))
  end end end;

invariant "receiver follows the owner"
  forall o: Output do forall d: Vc do
    !isundefined(receiving[o][d].input)
      -> same_packet(owner[o][d], receiving[o][d].input, receiving[o][d].vc)
  end end;

invariant "head first"
  forall i: Input do forall v: InputVc do
    waiting(i, v) -> !queue[i][v][0].tail
  end end;

invariant "room for the rest of the packet"
  forall i: Input do forall v: InputVc do forall o: Output do
    (allocated[i][v] & packet_mask[i][v][o])
      -> credits[o][out_vc[i][v][o]] >= (head_sent(i, v) ? PACKET_LENGTH - 1 : PACKET_LENGTH)
  end end end;
