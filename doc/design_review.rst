Design review
=============

The architecture of the row was checked against the requirements alone before design work began. Concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets across the two levels and the corners, the clock and power plans, and the design's own hazards. Every finding below came with a failing case, and the architecture was fixed before the specification was written. Findings R10 and R11 came later, from simulation of the router. R10 changes the architecture, R11 is open, and both are listed with the others. Findings R12 to R15 came from a second reading of the architecture against the requirements, after RTL freeze. Each was then given a directed test, or a rule where the part is not built yet.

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
     - ``+test=reservation_crossed`` and the other cases of the drop's test plan (specification, Final RTL drop), added with the drop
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
