Protocol models
===============

The flow control of the router is model-checked with Rumur, outside CI. Each model is a small Murphi file in ``murphi/`` and is sized at the smallest configuration at which requests collide. What a model leaves out is listed with it.

Router pipeline
---------------

``murphi/pipeline.m`` models one router cycle by cycle. One rule, ``Tick``, computes the next state of every table from the current state, so all stages update together at the clock edge as in the RTL. The link partners act inside the same rule: in each cycle, each sender may put one flit on its link and each downstream receiver may return one credit, or do nothing.

Contents and sizes
~~~~~~~~~~~~~~~~~~

=========================  ==============  =================================================================
item                       model           router
=========================  ==============  =================================================================
inputs, outputs            2, 2            5, 5
VCs per input link         1               4
VCs per output link        2, one class    4, two classes
entries per input VC       2               16
flits per packet           2               1 to 5
room to allocate a VC      2 credits       5 credits (scaled with the packet length)
credit allowance per VC    2               16
=========================  ==============  =================================================================

The model holds these tables and rules.

* Route compute. A head's branch mask names output 0, output 1 or both, chosen by the sender. It is stored with the head's entry, and an entry is present from the cycle after its write.
* VC allocation. A waiting head requests only when every branch has a free VC with at least two credits. Each output grants its requester ranked highest in the allocation order, and a head is allocated on all its branches or on none. Each output hands out its free VCs in rotation. The allocation order rotates when its top-ranked input is allocated or has no waiting head. A VC freed in a cycle is busy for requests in that cycle.
* Switch allocation and fork. A flit is eligible when it is present, its packet holds its VCs and every branch VC holds a credit. Each output grants its requester ranked highest in the switch order, and the flit moves only if every branch grants it. Credits are spent in that cycle, and the tail frees its downstream VCs in the same cycle. The switch order rotates when its top-ranked input moves a flit or has no eligible flit.
* Owed credits. Freeing an entry adds one owed credit, and each input returns one owed credit per cycle, round robin over its owed VCs.
* Start-up. The reset state has every owed count at the full allowance and every sender counter at zero, so the start-up credits share the return with the credits of freed entries (finding R4). The output side starts the same way, with the downstream receiver holding its whole allowance.
* Crossed multicasts (finding R1). Two further start states hold a two-flit multicast to both outputs on each input, once allocated and contending for the switch, and once waiting for VCs, each with either input top-ranked.

A sender sends the tail of its packet in the first cycle in which it holds a credit, as the link rules require. A downstream receiver returns its credits at any time, or never.

Checks
~~~~~~

============================================  ===================================================================================
check                                         rule
============================================  ===================================================================================
input credits conserved                       sender credits + stored flits + owed credits = 2, on every input VC
output credits conserved                      credits + flits held downstream = 2, on every output VC
owner only while busy                         a downstream VC has an owner exactly while it is not free
allocated packet owns its VCs                 every branch VC of an allocated packet is busy and owned by it
every owner is allocated                      every owned VC is the branch VC of its allocated owner
receiver follows the owner                    the packet whose head the receiver has seen still owns the VC
replicas leave together                       a packet's head has reached every branch receiver, or none
head first                                    the front entry of a VC without downstream VCs is a head
room for the rest of the packet               every branch VC holds credits for every flit of the packet that has not left
flit moved without a credit (assertion)       a moving flit finds a credit on each branch VC
flit on a VC that its packet does not own     checked on each replica as it moves
head inside another packet, tail without      the receiver sees head and tail of one packet, in order, on each VC
its head (assertions)
buffer overflow (assertion)                   a written flit finds a free entry
eligible flit and no flit moved (assertion)   in every cycle in which a flit is eligible, some flit moves
requesting head and no head allocated         in every cycle in which a head requests, some head is allocated
(assertion)
============================================  ===================================================================================

The last two assertions are the deadlock check. Rumur's own deadlock detection is left at its default (stuttering) but cannot fire in this model, because a cycle always changes the state and the link partners can always act. Starvation (every eligible flit moves within a bound, every waiting head is allocated in the end) is not checked.

Running
~~~~~~~

You run the model from the repository root.

.. code-block:: sh

   mkdir -p build/model_pipeline
   rumur --threads 2 murphi/pipeline.m --output build/model_pipeline/pipeline.c
   cc -O2 -mcx16 -o build/model_pipeline/pipeline build/model_pipeline/pipeline.c -lpthread
   timeout 300 build/model_pipeline/pipeline

A run passes when the verifier prints ``No error found.`` and exits with status 0. A time-out, a generation or compile error or any reported error fails.

========================  ===========================================================
item                      result
========================  ===========================================================
Rumur                     v2025.02.02-1
generated C               825 kB, generated in 0.4 s, compiled in 11 s
states                    121,074
rules fired               1,823,213
run time                  33 s on 2 threads (34 s on an earlier run)
outcome                   No error found.
========================  ===========================================================

No counterexample was found on the real rules, so the model adds no testbench case.

Broken variants
~~~~~~~~~~~~~~~

Every check was seen to fail on a copy of the model with one rule broken. The copies are kept out of the repository. Each row gives the start state and the cycles to the failure.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - broken rule
     - check that failed
     - counterexample
   * - each output keeps its own switch order, starting opposite and rotating on each grant
     - eligible flit and no flit moved
     - Crossed multicasts allocated. In the first cycle output 0 grants input 0 and output 1 grants input 1, so neither head forks (finding R1).
   * - each output keeps its own allocation order, starting opposite and rotating on each grant
     - requesting head and no head allocated
     - Crossed multicasts waiting. In the first cycle the outputs grant different heads, so neither is allocated.
   * - a flit moves on the branches that grant it
     - replicas leave together
     - Crossed multicasts allocated. When they have left, input 0 sends a head to output 0 and input 1 a multicast head. In the seventh cycle input 0 ranks first and takes output 0, and input 1's head leaves on output 1 alone.
   * - a VC is allocated with one credit
     - room for the rest of the packet
     - Crossed multicasts allocated. Input 0's tail leaves in the third cycle, and its next head, for output 0, is allocated a VC holding one credit in the fourth.
   * - the same, and eligibility ignores credits (room check off)
     - flit moved without a credit
     - The same start and cycles. The head leaves with the last credit in the fifth cycle and its tail leaves without one in the sixth.
   * - a freed entry's credit is dropped when an owed credit is returned in that cycle
     - input credits conserved
     - Crossed multicasts waiting. The head is allocated in cycle 1 and leaves in cycle 2, and the tail leaves in cycle 3 while the head's owed credit is returned, so one credit is lost (finding R4).
   * - the tail spends no credit
     - output credits conserved
     - Crossed multicasts allocated. The first tail leaves in the third cycle.
   * - a VC is allocated whether or not it is free
     - room for the rest of the packet, and with that check off, allocated packet owns its VCs
     - Crossed multicasts allocated. After they have left, input 1's head for output 0 takes VC 0 in the fifth cycle and leaves in the sixth, in which input 0's new head is allocated the same VC before input 1's tail has left.
   * - the tail does not set the free flag
     - owner only while busy
     - Crossed multicasts allocated. The first tail leaves in the third cycle.
   * - the fork reads the newest entry of the VC
     - tail without its head
     - Crossed multicasts allocated. The tail leaves before its head in the first cycle.
   * - every flit is written to the front entry
     - head first
     - Reset. Input 0 sends a head in the second cycle and its tail overwrites it in the third.

The checks every owner is allocated, receiver follows the owner, flit on a VC that its packet does not own, head inside another packet and buffer overflow were not seen to fail, because every broken copy above trips another check first.

What it leaves out
~~~~~~~~~~~~~~~~~~

* One VC per input link. With two, the model (generated with ``--pack-state off``) had explored 2.4 million states when the 300 s limit stopped it, with 1.2 million still queued, so it was cut down. The round robins over an input's VCs (the switch offer, the allocation offer and the owed-credit return) are therefore not exercised, and ``+test=credits`` and ``+test=collision`` cover them in simulation.
* One message class, and two outputs of five.
* The link registers, the SRAM read and crossbar cycle and the output register. A flit reaches the downstream receiver in the cycle in which it forks, and an owed credit reaches the sender's counter in the cycle in which it is returned. A credit from downstream counts from the cycle after it is returned, with no bypass into the eligibility of that cycle.
* ``out_enable``, packets whose bitmap selects no branch, one-flit packets, the discard rule after reset and reset in mid-traffic. The reset rules are the subject of the link model.
* The flit data. Each flit carries its packet (input and VC), its tail flag and its branch mask.

Decisions
~~~~~~~~~

Writing the model settled these points.

* A head that waits for VCs but cannot request keeps the top rank of the allocation order, as the RTL's ``allocation_waiting`` does. The specification's rule "has no head waiting for VCs" is read this way.
* An input offers the VC allocator the first head that can request, in rotation from the head it offered last, and starts after a head only once it is allocated. This is the specification's rule (VC allocator).
* An input's switch offer is the first eligible VC in rotation after the VC that last moved a flit, picked in the cycle that uses it. The RTL picks its offer a cycle ahead and keeps an offer that lost the switch (specification, Switch allocator and switch order). With one VC per input link and no ``out_enable``, both give the same offers.
* A sender that holds a credit sends its tail in the next cycle. The link rule "without waiting for any other transfer" is read as forbidding an idle cycle while the tail could go. Without this restriction the model reached 558,538 states in 213 s (generated with ``--pack-state off``, otherwise as in Running above).

Link protocol
-------------

``murphi/link.m`` models the link messages of a row of two routers at the smallest size at which two multicast packets collide. Router 0 stands at column 0 and router 1 at column 1. The west edge agent sends into router 0 and the east edge agent into router 1, and each agent sends packets for tile (0, r) (router 0's ``local`` output), for tile (1, r + 1) (router 1's ``south`` output) or for both. Routed XY, a multicast from the west agent forks at router 0 into ``local`` and ``east``, and one from the east agent forks at router 1 into ``south`` and ``west``, so the two multicasts meet on both ejection outputs. Every action (a flit sent, a VC allocation, a fork, a credit returned) is a rule of its own, so the model explores every interleaving of the agents and the routers rather than clock cycles.

Contents and sizes
~~~~~~~~~~~~~~~~~~

=========================  ==============  =================================================================
item                       model           router
=========================  ==============  =================================================================
routers                    2               8 in a row, and the rows above and below
message classes            1               2
VCs per class              1               2
entries per input VC       3               16
flits per packet           2               1 to 5
room to allocate a VC      2 credits       5 credits (scaled with the packet length)
=========================  ==============  =================================================================

The entries per VC are deliberately not a multiple of the packet length, as 16 is not a multiple of 5 in the router, so a free VC can hold fewer credits than a packet.

An agent sends a head on any VC that holds a credit and then its data flit, as the interface allows a sender. A router computes the branches of a head from its bitmap, allocates a downstream VC on every branch or on none, and only a free VC with room for the whole packet, in rotation within the class. It forwards a flit on all its branches at once when every branch VC holds a credit, masks each head replica's bitmap to its branch, frees the downstream VCs with the tail, and returns owed credits one at a time. The ejection outputs take every flit at once. The reset state has every sender at zero credits and every receiver owing its whole allowance.

Checks
~~~~~~

A message that a state does not expect is an error. The receiver of every link checks each flit as it arrives, and the sender checks each credit.

============================================  ===================================================================================
check                                         rule
============================================  ===================================================================================
head flit on a VC with an open packet         a head arrives only on a VC whose previous packet has sent its tail
data flit on a VC with no open packet         a data flit arrives only after its head
data flit of another packet                   a data flit belongs to the packet open on its VC
data flit out of order                        the flits of a packet arrive in order
packet longer than the allocated room         the last flit that the room allows is a tail
packet changed its class                      a head arrives on a VC of its own class
replica carries the wrong bitmap              a head replica holds exactly the bits of its branch
packet delivered twice                        a tile receives a packet at most once
flit without a credit                         a flit finds a free entry
credit with nothing outstanding               a sender's counter never passes the allowance
credits conserved (invariant)                 sender credits + stored flits + owed credits = 3, on every link VC
one owner per downstream VC (invariant)       a downstream VC has exactly one owner from allocation to tail, and every branch of an allocated packet owns its VC
a waiting flit can move (invariant)           while any flit waits, some flit can be sent, allocated or forwarded, or a credit returned, without a new packet
drained network delivered every packet        when the network is empty, every packet has reached all its destinations
(invariant)
network can drain (liveness)                  from every reachable state, a state with the network empty can be reached
============================================  ===================================================================================

Rumur's deadlock detection is left at its default (stuttering). With the invariant on waiting flits and the liveness property it forms the deadlock check.

Results
~~~~~~~

You run the three models with ``make model``, which calls ``scripts/run_models.sh`` on 2 threads with a 300 s limit per model and fails on a missing tool, a generation or compile error, a time-out or any reported error.

========================  ===========================================================
item                      result
========================  ===========================================================
states                    465,088
rules fired               2,590,912
run time                  44 s on 2 threads (``make model``)
outcome                   No error found.
========================  ===========================================================

No counterexample was found on the real rules, so the model adds no testbench case.

Broken variants
~~~~~~~~~~~~~~~

Every check but three was seen to fail on a copy of the model with one rule broken. The copies are kept out of the repository. Where the first check to fail hid another, that check was removed from a further copy.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - broken rule
     - check that failed
     - counterexample
   * - a VC is allocated with one credit
     - a waiting flit can move; with that invariant removed, Rumur's deadlock detection; with both off, network can drain
     - 45 rules from reset (40 and 37 in the further copies). Each agent's multicast is allocated its link VC with one credit, because a unicast ahead of it still holds two of the three entries downstream. Its head leaves on both branches, and its tail waits for a credit on the link. The other router's input VC is full with that unicast and the multicast's head replica, waiting for the ejection VC that the other multicast owns. The two tails wait on each other.
   * - a VC is allocated whether or not it has an owner
     - one owner per downstream VC; with that removed, head flit on a VC with an open packet; with that removed too, data flit of another packet
     - 10 rules (14 and 15). Router 0 allocates its ejection VC to the east agent's packet while the west agent's packet still owns it.
   * - a head replica keeps the whole bitmap
     - replica carries the wrong bitmap; with both bitmap checks removed, packet delivered twice
     - 6 rules (17). The east agent's replica that crosses to router 0 still holds tile (1, r + 1), so router 0 sends it back and router 1 delivers it a second time.
   * - the fork reads the newest entry of the VC
     - data flit on a VC with no open packet
     - 8 rules. The data flit leaves before its head.
   * - a multicast drops its ejection branch
     - drained network delivered every packet
     - 24 rules. The network drains with tile (0, r) still owed a packet.
   * - an agent never marks a tail
     - packet longer than the allocated room
     - 4 rules.
   * - a returned credit counts twice at the sender
     - credits conserved; with that removed, credit with nothing outstanding
     - 1 rule (2).

Not seen to fail: packet changed its class (the model has one class), data flit out of order (with two-flit packets a skipped flit shows as a data flit with no open packet) and flit without a credit (credits conserved or a counter range error fires first). A copy whose forwarding ignored credits found no error in the same 465,088 states, because a packet allocated with whole-packet room always finds a credit for its next flit (see Decisions).

What it leaves out
~~~~~~~~~~~~~~~~~~

* The second class and the second VC of a class, so the rotation within a class and the priority orders, which ``murphi/pipeline.m`` covers. With two VCs per class and multicast packets only, the run had explored 4.43 million states with 764,000 still queued when it was stopped at 257 s on 2 threads, so it was cut down.
* One-flit packets. With them the run passed 23 million states in 1,024 s on 2 threads, so they were cut.
* More than two routers, the north and south mesh inputs, and packets whose bitmap selects no branch.
* Clock cycles, the shared priority orders and ``out_enable``. Any arbitration outcome is allowed, which covers those of the orders.
* Reset in mid-traffic and the discard rule after reset.
* The flit data beyond the source, the flit index, the tail flag and the bitmap.

Decisions
~~~~~~~~~

Writing the model settled these points, which the specification should state.

* A packet that was allocated with whole-packet room always holds a credit for its next flit on every branch, because its VC is owned by it alone and held at least five credits. The credit term of a flit's eligibility therefore never holds a flit back in the base design, and the testbench can assert that a flit whose packet holds its VCs never waits for a credit.
* The rule is judged on the credit counter, not on the VC's free flag. A VC is free once the previous tail has left the sender, while that packet can still occupy the entries downstream.
* An edge agent may start a packet with a single credit. Only routers need whole-packet room, because an agent holds no other resource while it waits, and the model finds no deadlock with such agents.
* Packet order between one source and one destination is kept only while the packets travel on one VC of every link. A copy with two VCs per class and a check of that order failed in 8 rules: the west agent sent two packets for tile (0, r) on VC 0 and VC 1, and router 0 forwarded the second first. The VC rotation at every router spreads consecutive packets over VCs in the same way. A scoreboard must therefore match packets by their identity, except for packets of one input VC to one output, which keep their order at each hop.

Reservations of the final drop
------------------------------

``murphi/reservation.m`` models the reservation rule of the final drop (specification, Final RTL drop, Reservation rule) on two routers in a row, router A west of router B, at the size of the crossed case in the specification (Deadlock freedom, Reservations of the final drop). Like the pipeline model, one rule, ``Tick``, advances both routers by one clock cycle, and the north sinks act inside it. Two further rules stand between cycles: a waiting multicast head passes the threshold, and the allocation order takes its value when a head starts to wait.

Contents and sizes
~~~~~~~~~~~~~~~~~~

=========================  ==========================================  ==========================================
item                       model                                       router
=========================  ==========================================  ==========================================
routers                    2, A west of B                              8 in a row
message classes            1                                           2
inputs, outputs            3, 3                                        5, 5
VCs per output link        1                                           2 per class
entries per input VC       2                                           16
flits per packet           2                                           1 to 5
room to allocate a VC      2 credits                                   5 credits (scaled with the packet length)
threshold                  any cycle in which a multicast head waits   ``cfg[23:16]``, 1 to 255
=========================  ==========================================  ==========================================

Each router has three inputs and three outputs, named by their place in the pair.

=============  ========  ========  =========================================================================
port           A         B         traffic
=============  ========  ========  =========================================================================
local input    local     local     one multicast for north and the inner output
outer input    west      east      none, or one packet for the inner output that goes on to the other
                                   router's north or local output, or one multicast for north and the inner
                                   output
inner input    east      west      at the start one packet for north, then what the other router sends
inner output   east      west      the other router's inner input
north output   north     north     a sink that holds back its credits and returns one per cycle at any time
local output   local     local     a sink that takes every flit at once
=============  ========  ========  =========================================================================

A round starts in the crossed case: both inner inputs hold a packet for north, so both inner outputs are closed, both north sinks hold their two credits back, and both local multicasts wait. The outer traffic of the two routers gives 16 start states. When the row is empty, the same round is loaded again, so that an empty row is not taken for a deadlock.

The model holds these rules.

* VC allocation as in the pipeline model. A waiting head requests only when each branch has a free VC with at least two credits, the top-ranked requester in the allocation order wins each output, and a head is allocated on all its branches or on none.
* Allocation order. It ranks the three inputs by port number (``local``, ``west``, ``east``) and rotates when its top-ranked input is allocated or has no waiting head, so it stops on a top-ranked head that cannot request. In a cycle without a waiting head it rotates anyway, so its value when a head starts to wait depends only on the cycle count, and the model lets it start at any of the three.
* Starving. A waiting multicast head may pass the threshold before any cycle. This covers every threshold and every wait.
* Reservation. A router holds at most one, for the oldest starving head, with ``local`` first among heads that became starving together. It takes its head's next branch in the order east, west, north, south, ``local`` (the positions ``ORDER_EAST`` to ``ORDER_LOCAL``) in the first cycle in which that output has a free VC with room, ahead of other requests. It allocates its head on all branches in the cycle in which it takes the last one, and then ends.
* Refusal. A head other than the reservation's with a branch on a held output, or on the output being taken in that cycle, does not request. It counts as a head that cannot request, so the allocation order stops while it is top-ranked.
* Switch and fork. Every eligible flit moves, because each output has one VC and so one owner, and packets that hold VCs drain whether or not their router holds a reservation. Credits are spent as the flit moves. A flit that leaves an inner input returns its credit to the other router, counted from the next cycle.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - rule
   * - credits conserved
     - credits + stored flits = 2 on each inner link, credits + flits in the sink = 2 on each north output, and every local output keeps its 2 credits
   * - owner only while busy
     - an output VC has an owner exactly while it is not free
   * - allocated packet owns its VCs
     - every branch VC of an allocated packet is owned by it
   * - every owner is allocated
     - every owned VC is a branch of its allocated owner
   * - head first
     - the front entry of a waiting input VC is a head
   * - room for the rest of the packet
     - every branch VC holds credits for every flit of the packet that has not left
   * - at most one reservation per class in a router
     - at most one input VC of a router holds the reservation
   * - reservation belongs to a starving multicast head
     - the reservation's head waits, is starving and has more than one branch
   * - held output belongs to the reservation
     - every held output is a branch of the reservation's head
   * - reservation holds a prefix of its branches in the order
     - every branch of the head earlier in the order than a held output is held too
   * - held output is allocated to nobody and keeps its room
     - a held output has no owner and a free VC with room
   * - VC allocated on a held output (assertion)
     - no head but the reservation's is allocated a VC on a held output
   * - VC allocated without room, flit moved without a credit, flit on a VC that its packet does not own, buffer overflow (assertions)
     - as named
   * - requesting head and no head allocated (assertion)
     - in every cycle in which a head requests, some head is allocated
   * - deadlock (Rumur, stuttering)
     - every state has a successor that differs from it
   * - every reservation ends (liveness)
     - from every reachable state, a state without a reservation in either router can be reached
   * - seven cover properties
     - each must be reached, or the run fails (see Results)

Rumur's deadlock detection works in this model, unlike in the pipeline model, because a hung row stops changing. The wait counters are replaced by the starving rule, the allocation order stands still while its top-ranked input has a waiting head and is left undefined while no head waits, and a new round starts only in an empty row.

Results
~~~~~~~

========================  ===========================================================
item                      result
========================  ===========================================================
Rumur                     v2025.02.02-1
generated C               743 kB, generated in 0.15 s, compiled in 4 s
states                    325,353
rules fired               1,154,754
run time                  78 s and 82 s in two runs of ``make model`` on 2 threads, about half of it for the liveness property
outcome                   No error found.
========================  ===========================================================

The whole of ``make model`` (three models) took 150 s and 159 s in those two runs. Every cover property was reached.

=========================================================  ===========
cover                                                      hits
=========================================================  ===========
reservation holds an output                                55,644
reservations in both routers                               43,110
starving head waits for the reservation                    49,422
top-ranked head refused                                    17,712
head allocated below a refused top-ranked head             1,200
allocated packet moves on a router with a held output      31,035
reservation completes                                      23,770
=========================================================  ===========

No counterexample was found on the specified rule, so the model adds no testbench case.

Self-test
~~~~~~~~~

``make model-selftest`` applies ``tests/cases/murphi/reservation_north_first.sed`` to a copy of the model, which moves north ahead of east and west in the order, and runs it with ``scripts/run_models.sh --expect-error deadlock``. The target fails if the copy passes, reports another error or runs out of time. The checker finds the hang that the specification describes after about 26,000 states in 2 s, and the whole target takes 7 s. The state count differs from run to run, because the two threads stop at different points. Both routers start in the crossed case with the allocation order at ``local``, and both local heads become starving. In the first two cycles both north sinks return their credits. In the third cycle both reservations take north, ahead of the heads on the inner inputs that need it. A then waits for east, which stays closed because B's west input holds a head that B refuses north, and B waits for west in the same way. No state follows that differs from this one.

Broken variants
~~~~~~~~~~~~~~~

Every check of the reservation was seen to fail on a copy of the model with one rule broken. The copies are kept out of the repository and were run without the liveness property, except the last.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - broken rule
     - check that failed
     - rules in the trace
   * - north taken before east and west (``make model-selftest``)
     - deadlock
     - 7
   * - heads are not refused on held outputs
     - VC allocated on a held output; with that assertion and the room assertion removed, held output is allocated to nobody and keeps its room
     - 10, 10
   * - the output being taken is not refused in that cycle
     - held output is allocated to nobody and keeps its room
     - 9
   * - the reservation takes whichever branch is open first
     - reservation holds a prefix of its branches in the order
     - 6
   * - each cycle the reservation goes to the first starving head in port order
     - at most one reservation per class in a router
     - 6
   * - a tail leaving an inner input returns no credit
     - credits conserved
     - 7
   * - held outputs are kept when the reservation ends
     - held output belongs to the reservation
     - 10
   * - north first, and a reservation lets go of its outputs in every cycle in which its next one is closed
     - every reservation ends (the row keeps changing, so no deadlock is reported)
     - 12

Not seen to fail: a copy whose allocation order rotates in every cycle found no error in 1,027,519 states (124 s), so freedom from deadlock at this size does not rest on the order stopping. The stop decides only how long heads wait, which the model does not check. A copy in which the reservation's head also requests as before reached the same 325,353 states, because such a request always needs either a closed output or the one its reservation takes in that cycle.

What it leaves out
~~~~~~~~~~~~~~~~~~

* One VC per output link. The switch allocator then never sees two flits for one output, so the switch order is not modelled, and no packet drains on another VC of a held output. The drop's test plan gives that case to ``+test=reservation_rank``.
* One class, so the two reservations of a router (one per class) do not meet.
* The ``north`` and ``south`` inputs and the ``south`` output. In the allocation order the idle ``north`` and ``south`` inputs would only delay its rotation by a cycle each.
* The edge routers, where the west or east output is the exit and comes last in the order.
* One packet per input in a round. A copy whose outer inputs send a second packet once the first has left found no error in 847,140 states (104 s, without the liveness property), too slow for ``make model``.
* The owed credits. A freed entry's credit counts at the other router from the next cycle, where the router returns it one cycle later. A copy that kept the owed counts of the pipeline model and also started with empty north sinks found no error in 490,055 states, in runs of 133 s with the liveness property above and 237 s with a second one (from every state, an empty row can be reached).
* The wait counter itself. A multicast head may become starving in any cycle in which it waits, including its first, which covers every threshold but not the count's stop at 255 or the threshold of 0 that turns reservations off.
* The link registers, the SRAM read and crossbar cycle and the output register, as in the pipeline model, and the flit data beyond the tail flag.

Timing against the RTL
~~~~~~~~~~~~~~~~~~~~~~

The model was written before the specification settled the drop's per-cycle behaviour, and it reads these points
as follows. Where the patch differs, the model is at most one cycle faster, which changes no wait into a hang.

* The reservation takes its last branch and allocates its head in the same cycle, so it never holds all its branches at a clock edge. In the patch the head is allocated by its own request, in that cycle if its input offers it and otherwise in the next, and the reservation ends one cycle after the allocation, refusing its outputs in that cycle too.
* The output that a reservation takes in a cycle is refused to other heads in that cycle. That is what "ahead of other requests" is read to mean.
* The reservation's head is allocated only through the reservation. A request of its own would never succeed in the model, since its next branch is either closed or taken by the reservation in that cycle.
* A head takes the reservation in the first cycle in which it is starving and no other head holds it, and it may take an output in that cycle. In the patch the reservation starts in the next cycle. Starving heads that wait for the reservation request as before.
* The reservation's own head, while top-ranked, stops the allocation order like any waiting head that is not allocated.
* In this pair the order puts north last for every multicast, so a reservation holds only the east or west output across a clock edge. The heads that it refuses are the other heads for that output, at the local or the outer input.
