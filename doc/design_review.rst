Design review
=============

The architecture of the row was checked against the requirements alone before design work began. Concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets across the two levels and the corners, the clock and power plans, and the design's own hazards. Every finding below came with a failing case, and the architecture was fixed before the specification was written. Findings R10 and R11 came later, from simulation of the router. R10 changes the architecture, R11 is open, and both are listed with the others. Findings R12 to R15 came from a second reading of the architecture against the requirements, after RTL freeze. Each was then given a directed test, or a rule where the part is not built yet. Findings R16 to R24, a third group, came from a review of the final drop's rules and are listed in their own table below.

A covering run that does not exist yet names the stage that adds it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Packet P at ``local`` and packet Q at ``west`` both branch east and north and hold VCs there. East grants P and north grants Q, so neither forks. Pointers that move only on a fork repeat this in every cycle, and pointers that move on every grant alternate out of step. The all-or-none VC choice can split the same way.
     - high
     - One priority order of the inputs shared by every output arbiter, and a second one shared by every output's VC choice (see R10). The top-ranked requester of each order wins all the outputs it needs.
     - ``+test=collision`` (crossed multicast packets, both tails must leave within 20 cycles); ``murphi/pipeline.m`` (``make model``), deadlock check
   * - R2
     - The bitmap has one bit per tile, so router 0 never finds a destination west of column 0 and router 7 none east of column 7. ``west_out`` and ``east_out`` could carry nothing, while the throughput goal covers every output.
     - high
     - Head bits 71:64 and 79:72 address the west and east agents, one bit for each row. An agent bit is routed XY as a tile of column -1 or 8 to router (0, r) or (7, r), and leaves on the end port there.
     - reference model self-check (``model/noc_model.py --check``), routes at ``coord_x`` 0 and 7; ``+test=end_agents``; ``+test=workload``, throughput of each output with the end ports included
   * - R3
     - At ``VC_COUNT`` = 3, class 0 has VC 0 only. A second class 0 packet to the same output gets its VC in the cycle after the first tail forks, so the output idles one cycle in six (83%). 64 / ``VC_COUNT`` is also not whole at 3, 5 and 6.
     - medium
     - Only 4 and 6 are used, and any other value fails elaboration. Each VC owns floor(64 / ``VC_COUNT``) entries, and the VC allocator rotates over the free VCs of a class.
     - elaboration at 4 and 6 (``make synth``, ``make synth-vc6``); ``+test=one_class``, throughput with one class only, for each class
   * - R4
     - At start-up an input port returns 64 credits at one per cycle, while a packet forwarded downstream frees an entry around cycle 12. Two credits are then due on one credit return in the same cycle, and a dropped credit shrinks that VC for good.
     - medium
     - A count of owed credits per input VC, returned one per cycle, round robin over the VCs that are owed.
     - ``+test=credits`` (traffic from the first credit, then each sender's count checked when idle); ``murphi/pipeline.m`` and ``murphi/link.m`` (``make model``), credit conservation with the start-up allowance owed
   * - R5
     - A partner that leaves reset earlier than router 0 can receive data flits whose head it lost, then return a full allowance, after which router 0 can overwrite unread entries. Reset entry through an eight-stage synchronous spine also lagged the pin by eight cycles.
     - medium
     - Spine reset stages assert asynchronously and release synchronously with equal depth. ``rst_n`` stays low for at least 16 cycles, every link partner takes the same reset, the 16-cycle settling delay exceeds the largest skew of 12 cycles, and an input VC discards flits until it has returned its first credit.
     - ``+test=core_reset`` (``rst_n`` pulses of 2, 5, 9 and 20 cycles in mid-traffic, with the scoreboard checking that no data flit leaves without its head and that each sender holds its full allowance when idle)
   * - R6
     - An APB read has its acknowledge captured in ``pclk``, then a 3-cycle ``rst_n`` pulse clears the read-data register. The ``clk`` side repeats the read while the ``pclk`` side completes OKAY on changing data. A ``pclk`` synchronizer on the core reset can miss such a pulse entirely.
     - medium
     - Holding registers without reset. The ``clk`` side starts a request only after it has seen the request low since its own reset. A ``pclk`` flag, set asynchronously by ``rst_n``, ends the access with ``apb_pslverr``.
     - ``+test=core_reset`` (``rst_n`` pulses of 1 to 30 cycles across reads and writes, each followed by a back-to-back access that must return its own data); ``+test=apb_reset`` for ``presetn`` alone
   * - R7
     - A router that meets a 370 ps local budget drives its pin at 600 ps. The block's port buffer alone adds 22 to 34 ps against the block's 620 ps, before any clock offset between router and block registers.
     - medium
     - Router budgets of 400 ps (local) and 550 ps (north and south), and a block clock tree that puts router registers within 10 ps of the block's mean arrival.
     - ``make checks-flat-timing``: flat timing of the row with its routers at SS and FF, and each router budget against the block budget plus the measured buffer, wire and clock offset; ``make checks-skew``: router registers against the block's mean arrival
   * - R8
     - West and east budgets of 500 ps let each router use 470 ps, which leaves about 30 ps for the link before the clock derate and the skew between adjacent routers. The westbound link misses.
     - medium
     - Budgets of 540 ps on each side, and a skew of at most 40 ps between adjacent router ``clk`` pins at every corner.
     - ``make checks-flat-timing``: all 14 links between routers at SS and FF; ``make checks-skew``: adjacent router ``clk`` pins at SS, FF and TT; a script checking the budget sum against the constraints (added with the block constraints)
   * - R9
     - About 0.2 W over 0.108 mm2, fed at points under bumps 50 um apart, gives about 3% in the block grid alone, while a router uses about 0.2% of its 1%.
     - low
     - 0.75% for the router and 2.25% for the block grid. Bumps at most 50 um apart for each rail, several source points along the M9 straps, and M7 straps across every router.
     - ``signoff`` IR check of ``router`` at 0.75%; ``signoff`` IR check of ``noc_row`` with the real bump positions, the router's run power and 1.5 mW per SRAM (added with the block power grid)
   * - R10
     - One shared order served both allocators. Its top-ranked input moved a flit or had none eligible in almost every cycle, so the order rotated every cycle and fell in step with the cycles in which output VCs became free. With three inputs streaming 5-flit packets to one output, one input was not allocated until another input's stream ended.
     - medium
     - A second shared order for VC allocation, rotating when its top-ranked input is allocated or has no head waiting for VCs. The switch allocator keeps its own order, which rotates when its top-ranked input moves a flit or offers none.
     - ``+test=collision``, phases 1 and 2: three inputs stream 5-flit packets to one output, and no input may see more than three heads of another input allocated while its own head waits. It fails on the single-order design. ``murphi/pipeline.m`` checks deadlock, not waits.
   * - R11
     - The allocation order of R10 stops while its top-ranked input has a head that cannot request: a multicast head whose branches never have free VCs in the same cycle, or a head of a class held up downstream. The input ranked second then wins every conflict against those below it. With a multicast head at ``local`` between crossing west-east streams, the multicast head waits until the streams end. In a router-level simulation that is not part of the project, a unicast head at ``south`` also waited about 3,700 cycles there.
     - medium
     - Open. The final drop bounds the multicast head's wait, which ends the first case. The base design keeps the order and states the wait (specification, deadlock section). A bound for a head behind a held-up class needs a change to the rotation rule, which must keep R10's case fixed.
     - ``make allocation-stall`` runs the multicast case (``tests/cases/allocation_stall.txt``) on the block testbench. It fails, 2,320 cycles past the 20-cycle bound, and stands as an open item in ``signoff/pending``. No committed test shows the unicast wait.
   * - R12
     - The final drop's reservation holds some outputs while it waits for others. Router A is west of router B. A local multicast in A needs north and east, one in B north and west, and both reserve north first. A waits for east, but B's west input is full of heads that need B's north output, which B's reservation refuses. B waits for west in the same way, and neither reservation completes.
     - high
     - Not built yet. The rule for the drop is in the specification (Final RTL drop, Reservation rule): a reservation takes its outputs in the fixed order east, west, north, south, ``local``, end-agent exit, refuses only new VC allocations of its own class, and there is one reservation for each class. The deadlock argument is extended for it (Deadlock freedom, Reservations of the final drop).
     - ``+test=reservation_crossed`` and the other cases of the drop's test plan (specification, Final RTL drop), in the drop's testbench patch, passing on the final revision's RTL
   * - R13
     - An order that rotates only when its top-ranked input advances stops on an input that never carries a flit, such as ``north`` in the chip's northern row. With ``west`` then ranked above ``local``, a class 0 stream from ``west`` wins the east output in every cycle, and a class 1 packet at ``local`` waits for class 0.
     - medium
     - Already handled in the design. The switch order also rotates when its top-ranked input offers no flit (specification, Switch allocator and switch order), and the VC allocator resolves conflicts within a class only, so class 1 never loses to class 0 there.
     - ``+test=collision``, last phase: router 6 with ``north``, ``south`` and ``east`` idle, a class 0 stream from ``west`` and class 1 packets from ``local`` to one output. Every local head leaves within 35 cycles and each input gets at least 38% of the output. It fails on a copy of the RTL whose order stops behind an idle input (local heads wait up to 576 cycles).
   * - R14
     - A single west or east agent flag turned every column 0 or column 7 bit of a head into an agent address. One packet could not reach tile (0, 5) and the west agent of row 2, nor tile (0, 2) and the agent beside it. A sender that meant the tile got the agent instead.
     - medium
     - Fixed. Head bits 71:64 and 79:72 carry one bit for each row's west and east agent, routed and pruned like tile bits (Interface, Packets and Routing). The reference model and the case files carry the agent bits on their own.
     - ``+test=end_agents`` in rows 0, 2, 3, 5 and 7: tile and agent of one row together, tile (0, 5) with the west agent of row 2, the same at column 7, broadcasts to all 80 destination bits, and agent bits entering on the column 0 and 7 mesh inputs. All fail on the flag design.
   * - R15
     - The ``pclk`` flag that a core reset sets asynchronously could reach ``apb_pready`` and ``apb_pslverr`` by paths of different delay. A reset falling near a ``pclk`` edge could then end a read with ``apb_pready`` high and ``apb_pslverr`` low, returning stale data as OKAY.
     - medium
     - Already handled in the design. The flag reaches the APB state machine only through a two-flop synchronizer, and ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are loaded on the same ``pclk`` edge from that one synchronized level. The ``signoff`` crossings check holds the flag and the synchronizer to their listed schemes.
     - ``+test=apb_reset``, last phase: ``rst_n`` falls at five phases of a ``pclk`` period before each edge of reads in wait states. Every error returns zero and every OKAY returns the register's value. A zero-delay simulation cannot show a race between two paths, so the structure above is what rules it out.

The check also covered these and found them to hold: pin counts per edge against the layer pitches, the channels, the spine and the north band, the room from 44% to 48% utilization for the final drop, the SRAM read and crossbar stage, the five-cycle hop latency, and the credit round trip against 10 to 16 credits per VC. The fork loop's 150 ps reserve could not be settled by estimate and is judged at the first placement.

Final RTL drop
--------------

Findings R16 to R24 came from a review of the final drop's rules before its RTL was written, by a reader who had only the requirements and the specification. Each came with a failing case worked cycle by cycle. The drop's RTL then settled the open points, and the specification states the rules as that RTL implements them. The cases named under "covered by" are in the drop's testbench patch and run on the final revision's RTL (see the run record Testbench and mutants, Final revision).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R16
     - The rule did not say what a write to ``cfg[23:16]`` does with traffic running. Lowered from 200 to 16 under two waiting multicasts at router 3, a count that has to equal the threshold never does, and both heads wait as in the base design. Written to 0 and back 20 cycles later under a reservation that holds east, a reservation that kept its state would complete on east after the eastbound stream had been allocated east's VCs, on a VC that is owned or short of room, which breaks rule B.
     - high
     - A head is starving in every cycle in which the threshold is not 0 and its count is at least the threshold, and the count runs while the threshold is 0. Starving VCs queue by the start of their present spell, with ties in port and VC order. A write of 0 ends a reservation and releases its outputs, raising the threshold ends none, and every reservation starts at the first output of the order (specification, Final RTL drop, Reservation rule, and Deadlock freedom, Reservations of the final drop).
     - ``+test=reservation_config`` (run ``+tests=reservation_classes,reservation_exit,reservation_config,reservation_reset``): the threshold lowered from 200 to 16 under heads from ``west`` and ``local``, where the ``local`` head leaves first although the ``west`` head waited longer; raised to 255 under the ``local`` head's reservation, where a packet for east sent after the raise still leaves after that head; and set to 0 and back 70 cycles later under a held reservation, where a refused packet leaves before the reservation's head, every packet arrives whole with five credits at its head, and each sender holds its full allowance when idle. It fails on the base RTL, and on copies of the cycle model whose ties go to the longest wait, whose count must equal the threshold, whose raised threshold ends a reservation, or whose write of 0 ends none
   * - R17
     - Software clears the north enable with class 0 traffic running. At router 3 a local multicast (east and north) takes east and then waits for north, whose VCs are owned by packets that cannot leave. East is refused to every other class 0 head while north stays disabled, so the row's eastbound class 0 stream stops, although it needs no north output, and later starving class 0 heads at router 3 wait behind the reservation.
     - medium
     - A software rule. The threshold is set to 0 in or before the write that clears an output enable, and written again once the enable is set (specification, Final RTL drop, and Interface, Configuration). The same effect while a class is held up downstream has no remedy in the rule, and the specification states it.
     - ``+test=reservation_config`` (run ``+tests=reservation_classes,reservation_exit,reservation_config,reservation_reset``): north disabled under class 0 traffic with the threshold set to 0 in the same write, where ``local5_out`` carries at least 90 flits in 100 cycles, and without it, where ``local5_out`` carries none for 130 cycles and the multicast leaves within the bound once north is enabled. A case file whose disabling write keeps the threshold at 16 fails the first
   * - R18
     - The rule said that the allocation order stops on a refused top-ranked head until the reservation ends. With ``west`` top-ranked, a refused class 0 head in west VC0 and a class 1 head in west VC2 that can request, the base rule rotates when the class 1 head is allocated, and after the reservation ends it keeps ``west`` on top while the refused head still cannot request. Because the order is shared, a class 1 head at a low-ranked input also waited on a class 0 reservation, against the claim that the classes never wait on each other's reservations.
     - medium
     - The order follows its base rule, which the drop's RTL does not change. The claim now says that a starving head never waits for the other class's reservation, and that heads of the other class can wait longer while a refused head stops the shared order.
     - ``+test=reservation_rank`` (run ``+tests=collision,reservation_crossed,reservation_rank``; the refused ``west`` head top-ranked in the allocation order); ``+test=reservation_classes`` (run ``+tests=reservation_classes,reservation_exit,reservation_config,reservation_reset``; a class 1 multicast takes a reservation of its own and leaves within its bound while the class 0 reservation waits for north, which fails on a copy of the cycle model with one reservation for the router)
   * - R19
     - Takes and completions were not placed against the allocator's limits per cycle. At router 3 a class 0 reservation that holds east takes north in the cycle in which a class 1 head at the top-ranked ``south`` input requests north alone. North could allocate both, or either could slip a cycle. The VC allocator's statement that a top-ranked input is allocated in the first cycle in which one of its heads can request also failed where a take refused that head.
     - medium
     - A take sees the state at the start of the cycle, takes at most one output and allocates nothing, and each output allocates one VC of each class per cycle as in the base design. A head with a branch that its class's reservation holds or waits for cannot request. The reservation's head is allocated by an ordinary request in the cycle of the last take, or is offered first at its input in the next cycle (class 0 first), and the reservation ends one cycle after the allocation (specification, VC allocator, and Final RTL drop, Reservation rule).
     - ``+test=reservation_classes`` (run ``+tests=reservation_classes,reservation_exit,reservation_config,reservation_reset``): single-flit class 1 packets to north leave ``north3_out`` by the model's cycles, one of them allocated in cycle 317, in which the class 0 reservation takes north. The final RTL matched the model delivery for delivery, and a case file that asks for that packet one cycle earlier fails. ``+test=reservation_rank``
   * - R20
     - The rule departed from the requirement in four places without saying so. It has one reservation for each class instead of the oldest VC alone, takes outputs in a fixed order instead of as they free, refuses only heads of its own class instead of all other requests, and counts only heads with more than one branch. The literal rule hangs. Taking outputs as they free hangs in R12's case, and a refusal of both classes hangs at router 3 when a class 0 reservation holds east and waits for ``local``, while tile 3 accepts class 0 only once its class 1 replies, which need east, can enter.
     - medium
     - The specification states the four narrowings and the reason for each (Final RTL drop).
     - ``+test=reservation_crossed`` (run ``+tests=collision,reservation_crossed,reservation_rank``; fixed order); ``+test=reservation_classes`` (own class only: the class 1 packets to north keep the model's cycles while the class 0 reservation waits for north, and fail on a copy of the cycle model whose reservations refuse both classes)
   * - R21
     - The switch section said that the final drop can refuse an output to the top-ranked input of the switch order. The drop leaves switch grants alone, and an allocator built from that sentence would stop allocated packets on held outputs. ``reservation_rank`` asked for top rank in both orders, although the switch order moves every cycle and affects nothing that the case checks.
     - low
     - The sentence now gives a disabled output as the reason for the rule's general form and says that the drop does not change switch grants. The case asks for top rank in the allocation order only.
     - ``+test=reservation_rank`` (run ``+tests=collision,reservation_crossed,reservation_rank``; the allocated packet's tail leaves the held east output by the model's cycle)
   * - R22
     - Every case of the drop's test plan was class 0 at routers 3 and 4, with a fixed threshold, fixed enables and no reset. A refusal of both classes, the generic order at routers 0 and 7 (exit not last), writes to ``cfg`` under a reservation, a disabled output and a reset during a reservation would all have passed it.
     - medium
     - The drop's test plan gains a case for each, added with the drop's testbench.
     - ``+test=reservation_classes``; ``+test=reservation_exit`` (routers 0 and 7, where the agents' packets fail their bound on a copy of the cycle model that takes the exit before north); ``+test=reservation_config``; ``+test=reservation_reset`` (``rst_n`` while a reservation holds east and west, and ``presetn`` alone during a threshold write); all four in the run ``+tests=reservation_classes,reservation_exit,reservation_config,reservation_reset``
   * - R23
     - Some pass conditions were internal states that the block's pins do not show ("with east and west taken by the reservation", "waits as in the base design"). The claim that ``+threshold=255`` catches a count that wraps does not follow, because a reservation starts from a single starving cycle. With one multicast, a count that wraps after 255 still passes. The 255 run also passes only while the crossing streams outlast the head's wait.
     - low
     - The pass conditions are stated at the block pins with the drop's testbench. The multicast's exit is bounded from below by the threshold, the pin trace at threshold 0 equals the base design's, and the 255 run adds a second starving multicast at router 3, which a wrapping count would make miss its turn.
     - ``+test=starvation`` at thresholds 16, 1, 255 and 0 in the run ``+test=starvation +thresholds=16,1,255,0``, with the pass conditions at the block pins. A wait count that wraps is not caught. With it the second multicast at 255 loses its turn, but an ordinary request allocates it soon after the first one forks, within the same bound, and the cycle model with a wrapping count passes (specification, Final RTL drop, Test plan)
   * - R24
     - The deadlock section claimed a bound wherever the outputs that a head reserves keep opening. At router 3 an older local multicast holds east and waits for north, whose class 0 traffic is held up in the row above. An east-input multicast that became starving later sees west and ``local`` keep opening, but it never gets the reservation and, between crossing streams, is never allocated.
     - low
     - The claim now needs the outputs of every older reservation of the class at the router to keep opening too (specification, Deadlock freedom, Reservations of the final drop).
     - ``+test=reservation_config`` (run ``+tests=reservation_classes,reservation_exit,reservation_config,reservation_reset``): a multicast from router 3's east input starves while an older reservation waits for disabled north, and leaves within the bound for the four outputs of both reservations once north is enabled

The review also worked these cases and found them to hold: the fixed order in the crossed case and over routers 2, 3 and 4, each step of the induction, both classes with an agent's one-way dependency between them, held and awaited outputs whose VCs are owned by packets that wait on the reserving router, the reset rules, ties among heads that become starving together at a fixed threshold, and the traffic of ``reservation_crossed``, ``starvation`` and ``reservation_rank``. A script that is not part of the project checked every row of the refusal table for all eight routers, every arrival link and every pair of held and awaited outputs, which also shows why the exit must come last at routers 0 and 7.
