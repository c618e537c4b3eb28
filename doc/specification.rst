Specification
=============

Heliodor-NOC is one network row of a 64-tile inference processor, built in ASAP7 for 1.0 GHz. The block ``noc_row`` holds eight ``router`` partitions in a row, west to east, and the row logic at its west end. Each router moves 128-bit flits between its tile, the routers of the rows above and below, and its two neighbours in the row. A packet names its destinations in a 64-bit bitmap with one bit for each tile, and a router forks it into up to five replicas that leave in the same cycle. The chip holds eight copies of the block, one in the channel under each tile row.

This page describes the structure inside the block and derives its sizes. What you see at the pins and registers is specified in the Interface document, and this page does not repeat it. Figures marked as estimates rest on planned cell counts and the abstract SRAM model. Measured figures are kept in the run table in ``runs/`` and in the README, and the few quoted here name their run.

Levels
------

===========  ===========  ===============================  ==================  ==========================
level        module       instances                        planned cells       SRAMs
===========  ===========  ===============================  ==================  ==========================
router       ``router``   8, hardened once, all placed R0  22,000              10 ``fakeregfile_64x64``
block top    ``noc_row``  1                                13,000 of its own   none
===========  ===========  ===============================  ==================  ==========================

The row holds about 190,000 placed cells and 80 SRAMs. Router ``k`` is the instance ``gen_router[k].u_router`` at column ``k``, with ``coord_x`` tied to ``k`` and ``coord_y`` to ``row_id``. Router ``k``'s east output link drives router ``k`` + 1's west input link directly.

Targets
~~~~~~~

========================  ===================================================================
item                      target
========================  ===================================================================
setup corner              SS, 0.63 V, 100 C, 5% OCV; hold also at FF
core clock ``clk``        1.0 GHz in ``func``, 100 MHz in ``scan``
APB clock ``pclk``        100 MHz, asynchronous to ``clk``
clock uncertainty         30 ps setup, 8 ps hold
threshold voltage         SLVT at most 35% of cells, LVT unrestricted
router utilization        about 44% in the base, at most 48% with the final drop
channels between routers  at most 8 um wide
routing layers            router M1 to M6, block M1 to M7, M8 and M9 for power
static IR drop            3% per rail, shared 0.75% router and 2.25% block grid
hop latency               at most 6 cycles for a head flit, pin to pin, on an idle router
port throughput           at least 99% on each output
scan                      8 chains per router, 4 for the top logic
========================  ===================================================================

Port budgets are given under Timing budgets below.

Virtual channels and buffers
----------------------------

Each input port keeps a 64-entry flit buffer. The localparam ``VC_COUNT`` of ``router`` divides it statically into one circular queue per VC, and each queue owns floor(64 / ``VC_COUNT``) entries. The lower half of the VCs belongs to message class 0 and the upper half to class 1 (VC ``v`` is in class 1 when ``v`` >= ``VC_COUNT`` / 2). A packet keeps its class on every link.

``VC_COUNT`` is 4 or 6. Each class needs at least two VCs, because an output VC freed by a tail can be allocated again only from the next cycle. With one VC in a class, as at ``VC_COUNT`` = 3, an output carrying one class idles one cycle in six, which is 83% against the 99% goal. Odd values also split the classes unevenly, and the RTL rejects any value other than 4 or 6 at elaboration. Of the two values, the one whose first synthesis of ``router`` lands nearer the planned 22,000 cells is used. The router is synthesized at both values for this purpose, and the run table in ``runs/`` records both cell counts and the choice. The RTL holds 4, which gives 16 entries per VC. At 6, each VC would own 10 entries and 4 entries would stay unused.

=====================  =========================================================================
item                   value
=====================  =========================================================================
entries per port       64, in two ``fakeregfile_64x64`` two-port macros of 64 words by 64 bits
flit bits 63:0         ``u_input_<port>.u_sram_low.u_macro``
flit bits 127:64       ``u_input_<port>.u_sram_high.u_macro``
entries per VC         16 (``VC_COUNT`` = 4)
branch mask            5 bits per entry, in flops beside the macros
read data              valid 218 ps after ``rclk`` at the slow corner, held until the next read
=====================  =========================================================================

The two macros of a port share their addresses and enables, both ``wclk`` and ``rclk`` run on ``clk``, and ``wmask_in`` is tied high. A head's branch mask is computed on arrival and stored per entry, because a head may wait behind earlier packets of its VC. Five ports with two macros each give the router's 10 SRAMs and the row's 80.

Links and credits
-----------------

Each port has an input link and an output link with valid and credit flow control. A link carries one flit per cycle with its VC and head and tail flags, and returns at most one credit per cycle. A packet is a head flit and up to four data flits. The field meanings, the destination bits and the credit allowance are specified in the Interface document (sections Links, Packets and Credits).

Inside the router, credits are kept in three sets of counters.

=================================  ===========  ==========  ================================================
counter                            one for      range       use
=================================  ===========  ==========  ================================================
credits                            output VC    0 to 16     flits the sender may still send, reset to 0
free flag                          output VC    0 or 1      set when the VC's last tail has left
owed credits                       input VC     0 to 16     credits the port still has to return
=================================  ===========  ==========  ================================================

Freeing a buffer entry adds one owed credit. Each cycle, the port returns one owed credit, choosing round robin among the VCs that are owed. The start-up allowance and the credits of freed entries thus share the return without loss.

The credit loop of one VC is about nine cycles. A flit granted in cycle ``t`` is on the link in cycle ``t`` + 2 and is granted onward by the next router in cycle ``t`` + 5 at the earliest. The owed count rises at that fork and the credit register loads from it a cycle later, so the credit is on the return link in cycle ``t`` + 7, and the sender can spend it again in cycle ``t`` + 9. Nine cycles fit inside 16 credits, and inside 10 at ``VC_COUNT`` = 6, which lets one VC alone keep an output busy for a whole packet.

Router pipeline
---------------

=====  ==========================  =================================================================================
cycle  stage                       work
=====  ==========================  =================================================================================
0      link in                     the flit is on the input pins and is captured in the link register
1      buffer write, route         the flit is written to its VC queue; a head's destination bits are split by XY
                                   quadrant against ``coord_x`` and ``coord_y`` into a branch mask, stored beside the
                                   entry
2      VC allocation               a head gets a downstream VC on all its branches or on none
3      switch allocation, fork     each input offers one VC and sends its head entry's address to the SRAMs; the flit
                                   moves only if all its branches grant it and hold a credit, and the credits, read
                                   pointer and crossbar select update in this cycle
4      buffer read, crossbar       read data passes the 5x5 crossbar; each head replica's destination bits are ANDed
                                   with its branch's bits; the result enters the output register
5      link out                    the output register drives the output pins
=====  ==========================  =================================================================================

A head flit on an idle router therefore leaves five cycles after it arrives, against the bound of six. The sixth cycle is held in reserve for one purpose, a register after the SRAMs if the read and crossbar stage cannot close. That stage has 1000 - 30 - 218 = 752 ps at the slow corner for the crossbar, the destination mask and the output register's setup. Data flits follow their head one per cycle and skip VC allocation.

The fork in cycle 3 is one cycle by requirement. The decision for a flit must see the credits, read pointer and grants left by the flit before it, and back-to-back flits of a packet must move in consecutive cycles. A two-cycle loop would move a packet at most every other cycle, or need speculative credit updates that are undone on a lost grant. The final drop adds its logic inside this loop, so the base must close it with 150 ps of setup slack at the slow corner.

An entry counts as present only from the clock edge after its write. An SRAM word is therefore not read on the edge that writes it. The read in cycle 3 happens whether or not the flit then wins the fork. A lost read changes no state, and the entry is read again when the flit is offered next.

A packet whose destination bits select no branch is removed without output. It is allocated without VCs, and its flits take the input's switch offers like other flits, leaving on no output. Its entries are freed and their credits returned as for flits that move. The branch rules themselves are given in the Interface document (section Routing).

VC allocator
------------

A head waits for allocation when it is at the front of its VC and holds no downstream VCs. Consecutive packets on one input VC therefore leave an idle cycle between them, so a source reaches full rate by spreading consecutive packets over the VCs of a class. A head can request only in a cycle in which each branch of its mask has a free VC of its class with at least five credits. Each input offers one such head per cycle. It offers the first head that can request, in rotation from the head it offered last, and offers it again until it is allocated or can no longer request. After an allocation the rotation starts after the allocated head. Each output grants one requesting head of each class per cycle, the one whose input ranks highest in the allocation order below. A head is allocated only if all its branches grant it, and then takes one VC on every branch at once. Otherwise nothing is allocated for it in that cycle, and the outputs that granted it allocate nothing in its class either.

On each output, the VCs of a class are handed out in rotation, starting after the VC handed out last. Consecutive packets to one output thus use different VCs. A downstream VC belongs to its packet from allocation until the packet's tail leaves on it. A VC freed in a cycle counts as busy for requests in that cycle.

The allocation order ranks the five inputs and is shared by every output of the VC allocator, so that the outputs cannot split the branches of two multicast heads between them (see the switch order below). After reset it is by port number, with ``local`` first. It rotates by one place, moving the top-ranked input to the bottom, in each cycle in which the top-ranked input is allocated its VCs or has no head waiting for VCs. The highest-ranked input that requests is allocated on all its branches, because no input ranked above it requests anything. An input with a waiting head keeps the top rank until it is allocated, which happens in the first cycle in which one of its heads can request. In the final drop, a head that a reservation refuses cannot request (see Final RTL drop).

The allocation order is kept apart from the switch order. In the base design the switch order rotates every cycle, and with packets of five flits its rotation can fall in step with the cycles in which output VCs become free. The same input is then top-ranked whenever a VC frees, and with three inputs streaming to one output, one of them can wait until another input's stream has ended.

Five credits cover a whole packet of one head and four data flits. An allocated packet therefore has room for all of its flits on all of its branches. This rule, all or none on the branches, and the two shared orders are what the deadlock argument below rests on.

Switch allocator and switch order
---------------------------------

A flit is eligible in a cycle when it is present at the head of its input VC, its packet holds downstream VCs on all branches, each of those VCs holds a credit, and each branch output is enabled by ``cfg`` bits 4:0. Each input picks in each cycle the VC that it offers in the next, so that the fork starts from flops. It offers the first eligible VC in rotation, starting at the VC it offered last if that VC's flit did not move, and after it if the flit moved. The input thus offers the same VC again while its flit stays eligible and has not moved. A head allocated in a cycle is offered in the next only if no other VC of its input is eligible. The offered flit moves, on all its branches in the same cycle, only if every branch output grants it. After reset each input's credit return, allocation offer and switch offer start at VC 0.

Independent output arbiters would split their grants between two multicast flits. If ``local`` and ``west`` both hold flits that branch east and north, east can grant one and north the other, and neither forks. Round-robin pointers that move only on a fork repeat this forever, and pointers that move on every grant fall out of step. To avoid this, each output arbiter ranks the inputs by one order of the five inputs that is shared across the router, the switch order. After reset it is by port number, with ``local`` first.

The switch order rotates by one place, moving the top-ranked input to the bottom, in each cycle in which the top-ranked input moves a flit or offers none. The highest-ranked input that offers a flit wins all the outputs it needs, because no input ranked above it requests anything. In any cycle in which some flit is eligible, some flit therefore moves, except in the first cycle in which a new value of ``cfg`` bits 4:0 takes effect (see below).

The second condition of the rotation is there to avoid starvation. If the order rotated only when its top-ranked input moved, an idle top-ranked input would freeze it. An input ranked second would then win each conflict against the input ranked third, and the third would starve.

In the base design, while ``cfg`` bits 4:0 do not change, the top-ranked input either moves its offered flit or offers none, and the order in fact moves by one place each cycle. Each input is then top-ranked once in five cycles, and its offered flit moves each time. A flit stays eligible once it is, because its credits cover its whole packet, and each move at its input brings the offer nearer to it in the rotation. Such a flit therefore moves within 5 x ``VC_COUNT`` = 20 cycles while the enables stay unchanged. The rule keeps its general form because an output disabled by ``cfg`` bits 4:0 leaves the top-ranked input with no flit to offer. The final drop does not change switch grants.

Because the pick is a cycle ahead, the first cycle in which a new value of ``cfg`` bits 4:0 takes effect is an exception. A flit whose output is disabled in that cycle is still offered, without moving, and no other VC of its input is offered. A flit whose output is enabled again is offered from the cycle after. In that first cycle a flit can therefore be eligible while no flit moves.

Deadlock freedom
----------------

The conditions are taken from "Deadlock-Free Path-Based Fault-Tolerant Multicast Communications on 2-D Mesh Networks-on-Chip" (The CSI Journal on Computer Science and Engineering, 2008), Section 5, in its parts "The Concept of Wormhole Message Passing", "Routing Rules" and "Deadlock Avoidance". That scheme sends a multicast as one worm along one ordered path. This router forks trees instead, so the table shows how each condition fares here.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - condition of the path-based scheme
     - where it is stated
     - in this design
   * - The channel dependency graph has no cycle, because each worm takes its channels in an order that the routing fixes.
     - Deadlock Avoidance (Lemma 1)
     - Met. XY routing orders the links of each class, as shown below.
   * - No message is misrouted. Misrouting without a bound can keep a message circling (livelock).
     - Routing Rules
     - Met. A branch takes only bits that lie further in its direction, and each hop moves each replica closer to its destinations.
   * - Each destination copies the flits as they pass, and the last destination consumes the worm.
     - The Concept of Wormhole Message Passing
     - Met, given the agent rule below. The local and end-agent outputs are branches like the others, with credits of their own.
   * - A worm waits for one channel at a time, because its path does not branch.
     - The Concept of Wormhole Message Passing
     - Broken. A forked flit needs up to five outputs at once, and its branches advance together. Rules A to C below replace this condition.

The design adds these rules.

A. All or none. A head is allocated downstream VCs on all its branches in one cycle, or on none. No packet holds part of its branches while it waits for the rest.

B. Whole-packet room. A VC is allocated only when it is free and holds at least five credits, and a packet has at most five flits. An allocated packet does not wait for buffer space downstream, and one tree's progress cannot depend on a worm that is blocked further on.

C. Shared priority orders. The switch allocator grants all outputs of the eligible input ranked highest in the switch order, and the VC allocator allocates the requesting head ranked highest in the allocation order on all its branches. Grants cannot be split, and a flit that holds its VCs moves within 20 cycles while the output enables do not change.

D. Two message classes. Each class has separate VCs and buffer entries in each router. The classes share only the switch, which rule C does not leave blocked, and the allocation order, which can stall but never blocks a requesting head. A class that is held up at its destinations therefore cannot stop the other, although it can delay it (see the last paragraph of this section).

The argument then runs as follows. Rank the links of one class: injection links (``local_in``, and the end-agent inputs) lowest, then west-east links in their direction of travel, then north-south links in their direction of travel, and ejection links (``local_out`` and the end-agent outputs) highest. Under XY routing a packet that arrives on a west-east link branches only onward in the same direction, north, south or to an ejection link. A packet that arrives on a north-south link branches only onward in the same direction or to an ejection link. An edge agent's bit is routed as a tile of column -1 or 8, so it turns north or south at column 0 or 7 like any tile bit and leaves on the end-agent output, an ejection link. Any VC that a packet waits for thus lies on a link of higher rank than the one it occupies.

An allocated packet waits only for its remaining flits and for switch grants (rules B and C). Those flits come from an upstream copy that is itself allocated, and so on back to the source, which sends the whole packet. Every allocated packet therefore drains in bounded time, freeing its downstream VCs and, as the next router moves its flits on, their credits. A head that is not yet allocated waits only for VCs on higher-ranked links. The highest-ranked links are ejection links, whose VCs drain as the agents consume. By induction down the ranks, in every state with a waiting head, a state follows in which some head can request, and the requesting head ranked highest in the allocation order is then allocated. No set of packets can wait on each other forever, in either class.

The argument proves freedom from deadlock, not a bound on each packet's wait. A multicast head can wait in VC allocation for as long as other packets keep taking the VCs of one of its branches. The final drop bounds that wait.

While a head that cannot request stays at the top of the allocation order, the order does not rotate. This happens to a multicast head whose branches never have free VCs in the same cycle, and to a head whose class is held up downstream. The input ranked second then wins every allocation conflict against the inputs ranked below it, in either class, and heads at those inputs can wait as long as the top-ranked head does (design review finding R11). The final drop bounds the multicast case. The base design gives no bound for the held-up class.

The row relies on its neighbours for three things.

* Each tile and edge agent accepts flits of at least one class without waiting to send a packet. A dependency between classes at an agent may run one way only (a class 0 request may wait to send a class 1 reply, never the reverse).
* A source that has sent a head sends the rest of its packet as its credits allow, and sends at most five flits.
* The rows above and below follow the same rules. An output whose ``out_enable`` bit is cleared holds its flits by intent, and the argument assumes the outputs that traffic needs are enabled.

Reservations of the final drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final drop lets the oldest starving multicast head of a router hold some of its branches while it waits for the others (see Final RTL drop for the rule). That breaks rule A, and the argument is extended for it here.

The order in which a reservation takes its outputs decides whether it can hang. Take router A west of router B and one message class. A local multicast head in A needs north and east, and one in B needs north and west. Suppose that both pass the threshold, find north free and hold it. A then waits for east, but the VCs of B's west input are full, and their front heads need B's north output, which B's reservation refuses. B waits for west, and the VCs of A's east input are full of heads that need A's north output, refused in the same way. Neither reservation completes, and both routers stop.

The drop therefore takes outputs in one fixed order: east, west, north, south, and then the ejection outputs. A must hold east before north, and B west before north. While A waits for east it holds nothing, so the heads at B's west input are allocated B's north output and drain, and A's east output opens. B's wait for west ends in the same way.

The general argument needs a finer ranking of the links of one class than the one above. Injection links are lowest, followed by eastbound, westbound, northbound and southbound links, each group in its direction of travel, and ejection links are highest. XY routing still sends a head only onto links above the one it arrived on. A reservation refuses a head only on a branch that the reservation holds, and it then waits for an output later in the order. As the table shows, that output always lies above the refused head's own link.

================  ==============================  ======================================
head arrived on   its branches                    a reservation refusing it waits for
================  ==============================  ======================================
injection link    any                             any later output
eastbound link    east, north, south, ejection    west, north, south or ejection
westbound link    west, north, south, ejection    north, south or ejection
northbound link   north, ejection                 south or ejection
southbound link   south, ejection                 ejection
================  ==============================  ======================================

A refused head thus waits only for the reservation to end, and the reservation does not wait for it. When the reservation completes, its head is allocated one VC on each held output, the refusal is lifted, and the refused head waits like any other.

Rule B still holds, because a held output keeps its VC until the reservation ends. No other head of the class is allocated there, and credits only return to a free VC, so the output stays open, also when the threshold is raised. A write of 0 ends a reservation and releases its outputs, whose VCs other heads can then be allocated. The next reservation, for the same head or another, starts again at the first output of the order, so no reservation completes on an output that it held before such a write. The head's allocation is in any case an ordinary one, which takes only VCs that are free and hold five credits.

The rest is an induction over the order from its end. Suppose that from some cycle on no head is allocated and no reservation takes an output. Allocated packets still drain, because the drop leaves switch grants alone. After a while no packet holds a VC and the credits stop changing. Call an output open if it then has a free VC of the class with at least five credits. A reservation would take its next output if that output were open. A head that is not refused and has all its branches open would request, and the highest-ranked requester would be allocated. So each reservation waits for a closed output, and each waiting head is refused or has a closed branch.

Ejection outputs are open, because the agents consume (class 1 at once, and class 0 once the agents' class 1 packets can enter, which the argument for class 1 settles first). Now assume that all outputs above some rank are open, and take an output of that rank. It is closed only if each VC of the class at its far end holds a queue whose front head waits. That head needs only outputs of higher rank, which are open. A reservation that refuses it waits for an output of higher rank, which is open and would be taken. The head is therefore neither refused nor short of a branch, and the output is open. Read along the order, a south output feeds heads that need only south or ejection, and a reservation that holds south there waits only for ejection. A north output feeds heads that need north or ejection, and a reservation that holds north there waits only for south or ejection. West and east outputs feed heads that need the same direction, north, south or ejection, and the reservations that refuse them wait for later outputs in the same way. By induction down the ranks all outputs are open, against the assumption. No set of heads and reservations can wait on each other forever. This holds for each class alone, because a reservation refuses only heads of its head's class.

The argument excludes a hang, not a long wait, and it gives no bound on a reservation while other traffic keeps moving. A multicast head at the far end of the awaited output, if it is not refused, still waits for its turn at its router's reservation for its class, and an older head can hold that reservation while it waits for an output earlier in the order. A unicast head there has no reservation and can lose each VC that frees to successive reservations. Each class has a reservation of its own, so a class that is held up downstream holds back no reservation of the other. The drop bounds a multicast head's wait where the outputs of its own reservation, and of every older reservation of its class at its router, keep opening, as in the single-router case of design review finding R11.

Reset and start-up
------------------

``rst_n`` resets the core domain and ``presetn`` the APB domain. The reset spine (see Clocking) brings ``rst_n`` to all eight routers with the same depth. They enter reset together and leave it in the same cycle. The outcome at the pins of each reset is specified in the Interface document (section Resets). This section gives the rules behind it.

Credit start-up
~~~~~~~~~~~~~~~

Credits are not assumed after reset. A sender's credit counters reset to zero, and an input port owes nothing while it is in reset. Once its reset ends, the port waits ``SETTLE_CYCLES`` = 16 cycles and then adds 16 owed credits to every VC, which it returns one per cycle as above. Until a VC has returned its first credit, every flit that arrives on it is discarded and frees nothing.

Take cycle 0 as the first cycle in which the receiving port is out of reset. Its first credit is on ``credit_valid`` in cycle 17. The sender captures it in its credit input register at the end of that cycle and must be out of reset by then. A sender that leaves reset by cycle 12 meets this with five cycles to spare. Two of them cover one cycle of release uncertainty in the reset synchronizer at each end, two cover further register or reset stages between a partner's pins and its credit counters, and one is kept as margin. The largest reset skew that the link tolerates is therefore 12 cycles. Every link partner of the row takes the same chip reset, which meets it.

The discard rule protects against what is left. A flit that reaches a receiver before the receiver's first credit cannot belong to a new packet, because the sender's counters are zero after its reset and only that credit lets it send again. A data flit of an old packet, whose head the receiver lost in reset, is dropped rather than stored.

Reset low time
~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles, and ``clk`` must run meanwhile. The two resets of a link must overlap, so that each partner has entered reset before the other leaves it. Otherwise a sender that has left reset could still count credits that its partner returns for flits of the old epoch, and later send more flits than the partner's new allowance. With a low time of 16 cycles and partners that enter reset at most 12 cycles apart, the two resets overlap by at least 4 cycles. That flushes the two register stages of the credit return and the link's flit registers. Inside the row the spine stages assert asynchronously, so a shorter pulse still holds every router in reset for the depth of the synchronizer and spine. The 16-cycle rule is for the partners outside the row.

One clock domain alone
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what happens
   * - ``rst_n`` alone
     - All routers and the ``clk`` side of the row logic enter reset at once. ``CFG`` and the counters return to their reset values, the output links drop ``valid`` and ``credit_valid``, and the packets in the routers are lost. The APB side keeps running. A transfer that is in its access phase, or starts, before the ``clk`` side is out of reset ends with ``apb_pslverr`` and changes nothing. After release the routers return their start-up credits and traffic restarts.
   * - ``presetn`` alone
     - The APB slave and the ``pclk`` side of the bridge reset, and ``apb_pready`` stays low. The routers, the configuration and the counters keep running, and traffic is not disturbed. A write whose request had already crossed may still be carried out in the ``clk`` domain. The ``clk`` side sees the request fall, drops its acknowledge and is ready for the next transfer.

No port accepts a transfer while the logic behind it is in reset.

=======================  ==========================================================================
port                     while the logic behind it is in reset
=======================  ==========================================================================
router input link        arriving flits are lost; ``credit_valid`` is low; after release the
                         discard rule applies until each VC has returned its first credit
router output link       ``valid`` is low; returning credits are ignored and counters stay at zero
APB, ``presetn`` low     ``apb_pready`` stays low, so no transfer ends
APB, core in reset       the transfer ends with ``apb_pslverr``, changes nothing and reads zero
=======================  ==========================================================================

Clocking
--------

==========  ================================  ==================================================
clock       domain                            period
==========  ================================  ==================================================
``clk``     routers, register file, spines    1.0 ns in ``func``, 10 ns in ``scan``
``pclk``    APB slave, bridge ``pclk`` side   10 ns in both modes, asynchronous to ``clk``
==========  ================================  ==================================================

==========  ================  ============  ==========================================================
mode        ``test_mode``     ``scan_en``   use
==========  ================  ============  ==========================================================
``func``    0                 0             normal operation
``scan``    1                 free          shift and capture at 100 MHz
==========  ================  ============  ==========================================================

The router has one clock and one reset, its ``rst_n`` input, which is already synchronous to ``clk``. ASAP7 scan flops have no asynchronous reset, and all flops use a synchronous reset except the reset synchronizers and the spine reset stages. Flit data registers have no reset.

Register groups that load on an enable can be clocked through the ``clock_gate`` wrapper around the kit's latch-based gate. Its ``test_enable`` is tied to ``scan_en``, which lets the gated flops shift in ``scan``.

Crossings
~~~~~~~~~

All crossings are in the row logic.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - signal
     - from, to
     - crossing
   * - ``rst_n`` pin
     - outside, ``clk``
     - reset synchronizer (asynchronous assertion, release after two ``clk`` edges), then the spine
   * - ``presetn`` pin
     - outside, ``pclk``
     - reset synchronizer
   * - core-reset flag
     - ``clk``, ``pclk``
     - reset synchronizer clocked by ``pclk`` on the reset of the ``clk`` side; asserted as soon as ``rst_n`` falls, released two ``pclk`` edges after the ``clk`` side leaves reset
   * - bridge request
     - ``pclk``, ``clk``
     - two-flop synchronizer
   * - bridge acknowledge
     - ``clk``, ``pclk``
     - two-flop synchronizer
   * - address, write data, direction, read data
     - both ways
     - holding registers, stable while the request or acknowledge that covers them is up; no synchronizer

The holding registers cross without a synchronizer because the four-phase handshake holds them stable for at least two cycles of the receiving clock before they are sampled. Their paths are bounded by a maximum delay of one ``clk`` period rather than cut, so that the data always settles before the synchronized request or acknowledge arrives. In ``test_mode`` the reset synchronizers are bypassed, and ``rst_n`` and ``presetn`` act directly. The strap ``row_id`` reaches the routers as ``coord_y`` and must be stable while ``rst_n`` is high. Its input paths are timed with the west end port's 450 ps budget and bounded to 5 ns, and keep their hold check. Inside a router, ``coord_x`` and ``coord_y`` take the 500 ps budget of ``cfg`` and need no exception.

Reset spine
~~~~~~~~~~~

The spine reset stages are cleared asynchronously by ``rst_n`` and released synchronously, one stage per router pitch, padded to the same depth for all routers. Entry therefore reaches each router within a cycle of the pin, and release reaches all eight in the same cycle. When ``rst_n`` rises, only the synchronizer's first flop has a high input. Every later flop, in the synchronizer and along the spine, still has a low input at that moment, and a recovery violation there cannot change its value.

Row logic
---------

=====================  ==========  ========================================================================
unit                   clock       function
=====================  ==========  ========================================================================
APB3 slave             ``pclk``    12-bit address, wait states on ``apb_pready``, ``apb_pslverr`` on an
                                   access that cannot complete
register bridge        both        four-phase request and acknowledge with two-flop synchronizers
register file          ``clk``     ``CFG`` and 80 counters (eight routers, five outputs, flits and stalls)
configuration spine    ``clk``     ``CFG`` eastward, one stage per router pitch, so router ``k`` gets it
                                   after ``k`` + 1 stages
event spine            ``clk``     events westward, router ``k``'s through ``k`` + 1 stages to the counters
reset spine            ``clk``     see Clocking
=====================  ==========  ========================================================================

A transfer runs as follows. The APB slave captures the address, write data and direction in the holding registers and raises the request. The ``clk`` side sees the synchronized request, performs the access on the register file, loads the read data into its holding register and raises the acknowledge. The ``pclk`` side sees the acknowledge, ends the transfer with ``apb_pready`` and drops the request, and the ``clk`` side then drops the acknowledge.

The bridge survives a reset of either side by three rules.

* The holding registers have no reset. A reset of one domain thus cannot change a value that the other domain is sampling.
* Each side starts only after it has seen the other side's signal low at its synchronizer's output since its reset ended. The reset value of a synchronizer does not count as seen. The ``clk`` side serves a request only after it has seen the request low, and the ``pclk`` side raises a request only after it has seen the acknowledge low.
* The core-reset flag is set as soon as ``rst_n`` falls and reaches the APB slave through a two-flop synchronizer, which keeps ``apb_pready`` and ``apb_pslverr`` on one level. An access in flight when ``rst_n`` falls, or whose setup phase starts on the first ``pclk`` edge after the fall, ends with ``apb_pslverr`` by the fourth ``pclk`` edge after the fall, unless it ends OKAY first as described in the Interface document (section Resets). An access whose setup phase starts on the second ``pclk`` edge after the fall or later, while the flag is set, ends with ``apb_pslverr`` in two cycles. Because the flag is set asynchronously, a ``rst_n`` pulse shorter than a ``pclk`` period still sets it. A short core reset therefore cannot return stale or torn data as OKAY.

The register file, the addresses and the counter rules are specified in the Interface document (section Registers). The row logic's 13,000 cells are mostly the 2,560 counter flops and their incrementers and read multiplexer (estimate).

Floorplan
---------

Router
~~~~~~

The router's area is estimated from its planned cells and macros. An average cell area of 0.12 um2 assumes that one cell in six is a scan flop (0.36 um2) and the rest average 0.07 um2. Utilization counts macros, as the placer reports it.

===================================================  =====================
item                                                 area (estimate)
===================================================  =====================
standard cells, 22,000 x 0.12 um2                    2,640 um2
SRAMs, 10 x 8.36 um x 28 um                          2,341 um2
placed area                                          4,981 um2
core at 44% utilization                              11,320 um2, 106 um square
final drop, 8% more logic (211 um2)                  45.9% in the same outline
===================================================  =====================

The router is therefore about 106 um square. The floorplan sizes the core from the synthesized cell and macro area at 44%, so the outline follows the first synthesis rather than this estimate. With the final drop, the outline holds 45.9%, which leaves about 2 points of the 48% limit for the buffers and resizing of a new placement.

Each input port's SRAM pair stands close to the edge that its link enters. Macros are placed R0 or MY only, and each macro's 208 signal pins, on M4 along one side edge, face the core. A band of standard cells about 6 um deep between the macros and the router edge holds the link input and output registers next to their pins.

==========  ===============================================================================================
port        SRAM pair
==========  ===============================================================================================
local       northern third, west of the centre; ``u_sram_low`` MY and ``u_sram_high`` R0, pins facing each
            other across a channel of about 8 um
north       northern third, east of the centre, back to back with the local pair, arranged alike
south       southern third, just east of the middle control pins, arranged alike
west        stacked one above the other at the middle of the west edge, both MY, pins facing the crossbar
east        stacked one above the other at the middle of the east edge, both R0, pins facing the crossbar
==========  ===============================================================================================

The channel between two facing macros holds the port's write and queue logic. The north edge carries two ports, so four of the ten macros sit in the northern third.

The crossbar and allocators take the middle, under a partial placement blockage, to keep routing tracks for the 640 read-data bits and the 640 output bits that cross it. Congestion over the crossbar, more than timing, is expected to set this floorplan, and you judge it by the global-route congestion map.

Router pins
~~~~~~~~~~~

=========  ====================================================================  ======  ======
edge       pins                                                                  count   layer
=========  ====================================================================  ======  ======
north      ``local`` and ``north`` links                                         544     M5
south      ``south`` link; near the middle ``clk``, ``rst_n``, ``coord_x``,       324     M5
           ``coord_y``, ``cfg``, ``event_flit``, ``event_stall``, ``scan_en``,
           ``test_mode``
west       ``west`` link, ``scan_in[3:0]``, ``scan_out[7:4]``                    280     M4
east       ``east`` link, ``scan_out[3:0]``, ``scan_in[7:4]``                    280     M4
=========  ====================================================================  ======  ======

A link is 272 pins (133 flit-side and 3 credit pins in each direction). At one pin every second track (0.096 um on M4 and M5), the 544 north pins take 52 um of the 106 um edge and the 280 west pins take 27 um. The west link's pins sit at the same heights as the east link's, so router ``k``'s east output faces router ``k`` + 1's west input straight across the channel. The north and south links are lined up the same way for the mesh wires between rows.

Strip
~~~~~

The block is a strip with the top region at the west end, the eight routers in a row, a spine channel along the south edge and a port-buffer band along the north edge.

========================================================================  ====================
dimension                                                                 value (estimate)
========================================================================  ====================
length: top region 30 + 8 routers x 106 + 7 channels x 8 + east band 2    936 um, about 940 um
height: router 106 + spine 8 + north band 2                               116 um
area                                                                      0.108 mm2
========================================================================  ====================

These are the first estimates. The implemented strip is 1034.2 um by 125.6 um (run ``noc_row-place-resynth`` in the run table): the routers came out at 117 um square, the top region at 41.9 um (sized from the synthesized row logic, 2,085 um2, at 40% over the strip height), the spine at 6.48 um, the north band at 2.16 um and the east band at 4.32 um, with 7.56 um channels.

The top region was first estimated at about 30 um wide. It holds the row logic's cells other than the spine stages, about 1,330 um2 (13,000 cells at 0.12 um2, less about 630 spine flops). At 40% utilization over the strip height they take 29 um. The region runs a little below the routers' utilization because the west end link crosses it on M4 and M6 to router 0.

ASAP7 M7 is vertical and M8 and M9 carry power, which leaves no block layer to run east and west over a router. Wiring along the row therefore uses the spine channel under the routers. At the west end it carries about 120 wires (80 event bits, 32 configuration bits, the reset, the clock trunk, ``scan_en`` and ``test_mode``). M4 and M6 give 36 horizontal tracks per um, so 120 wires need 3.3 um at full use and about 7 um at the 50% that a routed channel sustains, hence 8 um. Its cells are sparse (at most 112 flops in one router pitch, about 4% of the area), which leaves room for the clock trunk buffers. Each router's clock, reset, configuration and event pins sit near the middle of its south edge, facing the spine. South mesh wires cross the spine on M5 and M7.

The north band, 2 um (seven rows) tall, holds one buffer for each of the 544 local and north port pins of each router, about 40 um2 in 212 um2. The east band does the same for the east end port.

The links between routers cross their channel straight on M4 and M6 and need no channel width. The 8 um width, the requirement's limit, leaves room for the edge cells of both routers and for hold buffers on the link, should the flat analysis at the fast corner ask for them (one buffer on each of the 272 wires is about 20 um2, 2% of the channel). An 8 um wire adds about 1 ps.

Timing budgets
~~~~~~~~~~~~~~

Block port budgets are the specification's: 350 ps on the local ports, 450 ps on the west and east end ports, 500 ps on the north and south mesh ports, 4 ns on APB against ``pclk``, and 4 ns on all ports in ``scan``. A router's budget adds 40 ps for the block's port buffer and wire, estimated at 22 to 34 ps, and 10 ps for the clock offset between router and block registers. The block's tree clocks each router ``clk`` pin early by the router's insertion delay, so router registers sit within 10 ps of the block's mean arrival.

The block's clock runs along a trunk of BUFx24 buffers in the spine, one every router pitch, from the ``clk`` pin to the middle of the row and from there as a binary tree over the eight router ``clk`` pins. The trunk's branches have a routing rule of double spacing, so that the delay of each segment depends less on the wires beside it. The row logic's own register tree hangs on the trunk beside router 0, and each spine group on the trunk under its router. The row's registers thus share the trunk's delay at every corner, and short chains of small buffers make up only the difference between a router's own insertion and the register tree's. A chain long enough to match the whole trunk would scale apart from it between corners.

===========================  ===============  ==================================  =============
router port                  block budget     sum                                 router budget
===========================  ===============  ==================================  =============
local                        350 ps           350 + 40 + 10                       400 ps
north, south                 500 ps           500 + 40 + 10                       550 ps
west, east                   450 ps           450 + 40 + 10 = 500, raised below   540 ps
``cfg``, events, ``rst_n``   none             a spine register one pitch away     500 ps
===========================  ===============  ==================================  =============

At 400 ps, for example, a router output path must reach its pin by 1000 - 30 - 400 = 570 ps. The block allows 1000 - 30 - 350 = 620 ps to its own pin, and the 50 ps between them hold the buffer, the wire and the clock offset.

West and east links also run router to router. Each router then uses 1000 - 30 - 540 = 430 ps for its half, and the two halves leave 970 - 860 = 110 ps. That must hold the channel wire (about 1 ps), the skew between adjacent router ``clk`` pins (at most 40 ps at every corner) and the 5% derate on the two clock branches below their common point (a few tens of ps, estimate). At 500 ps the two halves would leave only 30 ps, less than the skew alone. The end ports, at 500 ps from their block budget, are covered by the larger 540 ps.

Link and output registers sit at the pins, which keeps each router port path well inside its budget. Flat timing across both levels, at the slow and fast corners, confirms the composition.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Routers route signals on M1 to M6 and bring their supply pins out on M6. The block routes on M1 to M7 and builds its grid on M7, M8 and M9. M7 straps cross each router at a fixed pitch and feed its M6 supply pins at many points, because the router's IR check treats those pins as ideal sources.

The row draws about 0.2 W (estimate): 120 mW for 80 SRAMs at 1.5 mW, and about 80 mW for the clock and the flit datapath. Over 0.108 mm2 that is close to 2 W/mm2. The drops of the two levels add, and the 3% limit is shared between them. A router draws about 25 mW and drops about 0.2% in its own grid (estimate), so 0.75% leaves it more than three times its need. The block grid takes the remaining 2.25%. To stay inside it, each rail is fed at bumps no more than 50 um apart, with several source points along the M9 straps under each bump pad.

Scan
----

Each router has eight chains. Chains 0 to 3 run west to east (``scan_in[3:0]`` on the west edge, ``scan_out[3:0]`` on the east edge), and chains 4 to 7 run east to west (``scan_in[7:4]`` on the east edge, ``scan_out[7:4]`` on the west edge). In the block, ``scan_in[3:0]`` enters router 0, the eastbound chains pass through all eight routers, turn at router 7 into the westbound chains, and leave router 0 on ``scan_out[3:0]``. Each of the four block chains thus holds 16 router chains. The top logic has four chains of its own, ``scan_in[7:4]`` to ``scan_out[7:4]``, one of them for the ``pclk`` flops.

Each chain leaves a router through a lockup latch, because the next router's first flop sits on another clock branch. No chain ends on a synchronizer's first stage. The RTL ties all ``scan_out`` pins low, and the chains are stitched in the layout. At both levels every chain reaches its ``scan_out`` pin through an AND with ``scan_en``, so ``scan_out`` is low in functional operation.

In ``scan`` the tester shifts ``clk`` and ``pclk`` together, and each capture cycle pulses one of the two clocks. No chain crosses between them.

Final RTL drop
--------------

The drop adds multicast anti-starvation to the router. Each input VC counts the cycles its multicast head has waited. Past a threshold in ``cfg[23:16]``, the oldest such VC of each class takes its requested outputs one at a time in a fixed order, refuses them to other heads of its class until it holds all of them, and then forks. The drop adds no pin at either level, and its logic sits inside the one-cycle fork loop.

This rule narrows the drop's requirement, in which the oldest waiting VC alone reserves each requested output as it frees and refuses it to other requests. It does so in four ways.

* There is one reservation for each class rather than one for the router, so that a class held up downstream holds back no reservation of the other class.
* Outputs are taken in a fixed order rather than as they free. Taking them as they free hangs in the crossed case under Deadlock freedom (Reservations of the final drop).
* A reservation refuses only heads of its own class. A refusal of both classes can hang on an agent's dependency between classes. At router 3, a class 0 multicast that holds east and waits for ``local`` would refuse east to tile 3's class 1 replies, while the tile may accept class 0 only once its replies can enter the router.
* Only heads with more than one branch count, because only they need several outputs to have a VC to give in the same cycle.

The block and router outlines, all pin positions and the SRAM count stay as at RTL freeze. Placement and routing may be redone. The base leaves room for the drop in two ways, the 150 ps of fork-loop slack that it must keep and the outline sized at 44% against the limit of 48%. The drop's cell count, utilization and fork-loop slack are measured on the final revision's build and recorded in the run table in ``runs/`` under their run names. The figures for the drop under Floorplan are the plan's estimates, not measurements. The drop is delivered as an ECO on the frozen base with its own sign-off configuration.

The drop's RTL is a patch on the frozen RTL. It adds the module ``reservation``, one instance for each class, the threshold register, and a wait counter in each input VC. It changes only which heads the input ports offer for VC allocation, and leaves the VC allocator's grants and the switch grants alone. The rules below are those that the patch implements, and the deadlock argument for them is given under Deadlock freedom (Reservations of the final drop).

Reservation rule
~~~~~~~~~~~~~~~~

A head with more than one branch counts the cycles that it waits for allocation at the front of its VC. The count is 0 in the head's first waiting cycle, rises by one in each later cycle, stops at 255 and clears when the head is allocated. It runs whatever the threshold, also while the threshold is 0. The head is starving in every cycle in which ``cfg[23:16]`` is not 0 and its count is at least ``cfg[23:16]``. At a threshold of 16, for example, a head that is on the input pins in cycle 0 and enters an empty VC has a count of 0 in cycle 2, and it is starving from cycle 18 if it still waits. The field resets to 0, and with 0 the router behaves cycle for cycle as the base design.

A router holds at most one reservation for each class at a time, for the oldest starving VC of that class, so a starving head never waits for a reservation of the other class. The starving VCs of a class take its reservation in the order in which their present starving spells began. VCs whose spells began in the same cycle go in port order (``local`` first) and then by VC number, however long each has waited. This is the case for all the heads that one write lowering the threshold makes starving. A VC whose count is below a raised threshold stops starving, and it joins the order again when its count reaches the new value. A starving head without the reservation requests as before.

A reservation takes its head's branches one at a time in a fixed order of outputs: east, west, north, south, ``local``, and then the end-agent exit. At router 0 the west output leads to the west agent and counts as the exit, and at router 7 the east output does. The reservation starts in the cycle after its head is the oldest starving VC of its class while the class has no reservation, and it then waits for the head's first branch in the order. It takes the output it waits for in the first cycle in which that output has a free VC of the head's class with at least five credits, and waits for the next branch from the following cycle. It therefore takes at most one output per cycle. Like a request, a take sees the VCs as they are at the start of the cycle, so a VC freed in a cycle cannot be taken in it. A take allocates nothing, and the output can allocate a VC of the other class in the same cycle. The VC stays free and open, because no other head of the class can be allocated it and credits only return to it.

While a reservation holds an output or waits for it, every other head of its class with a branch there is refused. A refused head does not request on any of its branches, and it counts as a head that cannot request. The reservation's own head is not refused and requests as before, so it can also be allocated in the ordinary way before the reservation holds all its branches. In the cycle of the last take, all its branches have a VC to give and no other head of its class requests them, so it is allocated if its input offers it. Otherwise the input offers it ahead of its other heads in the next cycle, and it is allocated then. This allocation is the input's one allocation for that cycle. If the reservations of both classes hold all their branches at one input, the class 0 head goes first, and the class 1 head is offered first from the cycle after the class 0 reservation has ended. In the cycle between, the input picks by its round robin.

The reservation ends in the cycle after its head is allocated, however that allocation came about. It still refuses its outputs in that cycle and refuses nothing from the next. If the head is allocated in the cycle before its reservation starts, the reservation lasts one cycle, in which it refuses the head's first branch. A write of 0 to the threshold also ends it, in the first cycle in which the router's register holds the 0, and releases its outputs without an allocation. The heads keep their counts. Raising the threshold ends no reservation, even above its head's count, and the reservation goes on until its head is allocated. The next reservation of the class starts again at the first branch of its head in the order, whatever the previous one held.

A reservation refuses nothing else. Heads of the other class are allocated as before, and packets that already hold VCs keep their switch grants and drain, on held outputs too. The allocation order follows its base rule. It does not rotate while the top-ranked input has a waiting head and is allocated nothing, and it rotates in a cycle in which that input is allocated any of its heads. Because the order is shared by both classes, heads of the other class can wait longer while a refused head stops it. The switch order moves past an input that has no eligible flit, as in the base design.

A reservation that waits for an output with no VC to give refuses the outputs it holds to every other head of its class for as long as that lasts, and the later starving heads of its class at that router wait behind it. This happens when the output is disabled in ``cfg[4:0]``, because the packets allocated there cannot leave and keep its VCs. It also happens when the output's class is held up downstream, and it then lasts as long as the hold-up. To avoid it for a disabled output, set the threshold to 0 in the write that clears the output's enable or in an earlier one, and write the threshold again once the enable is set.

Test plan
~~~~~~~~~

The block testbench runs these cases on the final revision, with their traffic generated into ``tests/cases/`` by the reference model like the others. Each case writes the threshold into ``CFG`` before its traffic starts, and a case whose checks depend on the model's timing starts after a core reset, in the first cycle in which both orders of every router rank ``local`` first, as the model's cycle 0 does. Every check is made at the block pins. In every case the testbench also requires each packet to arrive whole, each head to leave on a VC with at least five credits, and each sender to hold its whole allowance once the row is idle.

A packet's bound counts from the cycle in which its tail enters the block. It is the bound of ``+test=collision`` (the hop latency for each router passed, plus 20 cycles), plus the threshold, plus 20 cycles for each output that the reservation takes. Twenty cycles cover one packet on the output and the credit loop of about nine cycles. Where the reservation must first wait for a sink that holds its credits, the bound counts from the sink's release instead, and where it must wait for a ``CFG`` write, from the write's start plus 83 cycles, and the threshold is then left out. The 83 cycles are up to 10 to the next ``pclk`` falling edge, six ``pclk`` cycles for the transfer, 12 to reach the last router and one to take effect. A head that waits behind another reservation of its class adds 20 cycles for each output that the other takes. For the last four cases below, the generator runs the case in the model and requires every check to pass, and where a ``CFG`` write decides the timing, it does so once with the write taking effect at router 0 10 cycles after its start and once 75 cycles after it.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - testbench case
     - traffic
     - passes when
   * - ``+test=reservation_crossed`` (``tests/cases/reservation_crossed.txt``)
     - Routers 3 and 4 of one row, class 0, threshold 16. The north sinks of both routers hold back their credits while six packets for router 4's north output fill the VCs of its west input, six packets for router 3's north output fill the VCs of its east input, and a local multicast head in router 3 (north and east) and one in router 4 (north and west) pass the threshold. The sinks then return credits at full rate.
     - All tails leave within 200 cycles of the release, and each north output carries the model's 35 flits. The bound is loose, because the hang that the case looks for does not end.
   * - ``+test=starvation`` at threshold 16 (``tests/cases/allocation_stall.txt``)
     - The multicast head at ``local3`` between crossing west-east streams, which in the base design waits until the streams end (design review finding R11).
     - The multicast's tails leave within the bound for two outputs, and its head leaves no earlier than the threshold after its latency through idle routers.
   * - ``+test=starvation`` at thresholds 1 and 255
     - The same case at both ends of the threshold's range. At 255 a second multicast follows on the other class 0 VC of ``local3``.
     - As at 16, for both multicasts at 255. The bench does not catch a wait count that wraps instead of stopping at 255. A reservation starts from a single starving cycle and lasts until its head is allocated, so only a head that starts to starve while its class's reservation is taken can show a wrap. At 255 that is the second multicast. With a wrapping count it starves for one cycle and loses its turn, but an ordinary request allocates it soon after the first multicast forks, within the same bound. The cycle model with a count that wraps passes the case.
   * - ``+test=starvation`` at threshold 0
     - The same case with the reservation off, the reset value.
     - The multicast's tails leave later than the bound at threshold 255, as in the base design. ``+test=collision`` passes unchanged.
   * - ``+test=reservation_rank`` (``tests/cases/reservation_rank.txt``)
     - Router 3, class 0, threshold 16. A local multicast head (east and north) holds east while streams from ``south`` and ``east`` keep north busy. The ``west`` input, timed with the reference model to be top-ranked in the allocation order when east is taken, sends an allocated packet on east and then offers a head for east, which is refused.
     - The allocated packet's tail leaves by the model's cycle, the refused head leaves after the multicast's head on their common output, and all tails leave within the bound.
   * - ``+test=reservation_classes`` (``tests/cases/reservation_classes.txt``)
     - Router 3, threshold 16. The north sink holds the credits of its class 0 VCs until cycle 300. A class 0 multicast at ``local3`` (east, west and north) takes east and west and waits for north, and a class 1 multicast at ``local3`` (east and west) waits between crossing class 1 streams. A class 0 packet from ``local2`` needs east. Single-flit class 1 packets from ``south3`` reach north every other cycle around the release, and by the model one of them is allocated in cycle 317, in which the class 0 reservation takes north.
     - The class 1 multicast leaves within the bound for two outputs while the class 0 reservation still waits. Each class 1 packet leaves ``north3_out`` by the model's cycle. The class 0 multicast leaves within the bound for three outputs from the release, and the class 0 packet from ``local2`` leaves ``local5_out`` after it.
   * - ``+test=reservation_exit`` (``tests/cases/reservation_exit.txt``)
     - Routers 0 and 7, class 0, threshold 16, north sinks held until cycle 300. A local multicast at router 0 (east, north and the west agent) and one at router 7 (west, north and the east agent) pass the threshold. Packets from ``north0``, ``south0``, ``north7`` and ``south7`` to the own row's agents follow, and each agent sends a packet through the output that its router's reservation holds.
     - Every packet for an agent leaves within the bound of ``+test=collision``, which fails if the exit is taken before north. Each agent's own packet leaves after the multicast on their common output, and both multicasts leave within the bound for three outputs from the release.
   * - ``+test=reservation_config`` (``tests/cases/reservation_config.txt``)
     - Router 3, class 0, in four parts. (1) At threshold 200, heads from ``west`` and then ``local`` (both east and north) wait for a held north. The threshold is lowered to 16, and later raised to 255 while the ``local`` head's reservation waits. A packet for east follows each write. (2) North's class 0 VCs are filled and held, a multicast's reservation takes east, and the threshold is written to 0 and 70 cycles later back to 16 while an eastbound stream waits. (3) North is disabled under a northbound stream, with the threshold set to 0 in the same write, while an eastbound stream runs and a multicast needs east and north. One write then enables north and sets 16. (4) As (3) with the threshold left at 16, and a later multicast from the east input needs west and north.
     - (1) The ``local`` head leaves ``local4_out`` before the ``west`` head and before both later packets, and within the bound from the release. (2) The first eastbound packet leaves ``local5_out`` before the multicast, and the multicast leaves within the bound from the release. (3) ``local5_out`` carries at least 90 flits in 100 cycles while north is disabled, and the multicast leaves within the bound from the enabling write. (4) ``local5_out`` carries no flit for 130 cycles while north is disabled, and both multicasts leave within the bound from the enabling write, the later one with 20 cycles for each of the four outputs that the two reservations take.
   * - ``+test=reservation_reset`` (``tests/cases/reservation_reset.txt``)
     - Router 3, class 0. (Phase 0) At threshold 16 with north held, a multicast (east, west and north) between crossing streams has taken east and west when ``rst_n`` falls for 20 cycles. (Phase 1) Unicast packets then cross router 3 east, west and north, and the crossing streams and a multicast run at the threshold's reset value until 16 is written. (Phase 2) After another core reset, ``presetn`` is pulsed during a write of 16 under the same traffic.
     - ``CFG`` reads 0x0000001F after the ``rst_n`` pulse, and every sender holds its allowance. The unicast packets leave within the bound of ``+test=collision``. The phase 1 multicast's head leaves no earlier than the write's start plus its latency through idle routers, and its tails within the bound from the write. In phase 2 ``presetn`` cuts the write short, the first read of ``CFG`` after ``presetn`` returns the written or the reset value, the testbench writes again on the reset value, and the multicast leaves within the bound from the write that took effect.
   * - ``+test=reservation_sweep`` (``tests/cases/reservation_sweep_*.txt``)
     - Every router and both classes, threshold 16, in six cases run one after another with a core reset between them. One VC of each class of the north output (or the south output) is held from reset and opens at cycle 150. Two unicast heads for it wait from the start, and four multicast heads for it, from four different inputs, start to starve in turn. A head for east follows while the oldest reservation holds east, and in the south cases a head for west follows while the east input's reservation holds west. Each case is written twice, with the two VCs of each class swapped, and the south cases run even and odd columns apart.
     - The multicasts leave the held output in the order in which they started to starve and the unicasts after them. The head for east leaves after the oldest multicast (at router 7 before it, as the end-agent exit is taken last), the head for west after the east input's multicast (routers 1 to 6), every multicast within the bound from the release with 20 cycles for each reservation ahead of it, and every tail by the model's cycle.
   * - ``+test=rotation`` (``tests/cases/vc_rotation.txt``)
     - Three heads of each class in turn to every block output of the row, 60 cycles apart, so that each arrives after an idle spell of its class at that output.
     - Each head takes the VC that the rotation gives, and every tail leaves by the model's cycle.

Verification figures
--------------------

The block testbench prints two figures, which the sign-off reads as ``bench_port_throughput_pct`` and ``bench_hop_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - line printed
     - definition
     - goal
   * - ``FIGURE port_throughput_pct``
     - Flits sent per cycle on a block output link, in percent, over the steady-state window of ``+test=workload``, and the lowest over all 26 block output links (eight local, eight north, eight south, west and east). The workload loads each output with one flit per cycle without output conflicts and includes multicast. Each source sends its five-flit packets back to back on VCs 0, 1, 2 and 3 in turn, so consecutive packets use different VCs and both classes are used. The window opens 100 cycles after the last output has sent its first flit, closes when the first source stops, and is at least 1,000 cycles long.
     - at least 99
   * - ``FIGURE hop_latency_cycles``
     - The largest head latency per router over the single-flit probes of ``+test=latency``, each sent through idle routers. A probe's latency counts from the cycle its head is on a block input to the cycle it is on a block output, divided by the number of routers it passes.
     - at most 6

The pipeline above is designed for 100% and 5 cycles. The figures themselves come from the testbench runs recorded in ``runs/``.
