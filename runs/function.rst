Testbench and mutants
=====================

The base revision's block testbench runs twelve times through ``signoff run --only lock,design,bench,mutants`` at
both levels (``make ci``). The router is tested where it stands, through the row's bench, in all eight copies. The
final revision's bench also holds the drop's cases and runs them in nine runs, several tests to a run (Final
revision, below).

Bench
-----

All twelve runs pass on the base RTL, in 16.8 s of simulation together (limit 40 s). The workload
prints ``FIGURE port_throughput_pct 100.00`` (every one of the 26 block outputs, both classes, multicast included,
over a 1,000-cycle window), and each class alone also gives 100%. The latency probes print
``FIGURE hop_latency_cycles 5``.

The first bench read 6-cycle hops on most one-router paths. The pins showed 5: Verilator 5.046 reordered the
copies of the output pins that stood beside the agents' step in one ``always`` block, so the bench read every
output but ``local0_out`` a cycle late. The bench now follows the outputs with continuous assignments.

Mutants
-------

=====================================  ===========  ===========  ==========================================
draw                                   first run    now          survivors now
=====================================  ===========  ===========  ==========================================
noc_row, all modules (bar 26 of 30)    23 of 30     28 of 30     0, 31
noc_row, control logic (bar 14 of 20)  passed       18 of 20     97, 108
router, all modules (bar 26 of 30)     23 of 30     29 of 30     26
router, control logic (bar 14 of 20)   passed       20 of 20
=====================================  ===========  ===========  ==========================================

Each survivor of the first runs got a better test, and the RTL did not change. The new checks cover every stall
counter under back-pressure, VC allocation conflicts for every pair of inputs at every router, self-addressed
packets, every VC of every input, the test-mode bypass of the core-reset flag, junk flits on every VC until its own
first credit after a core reset, two streams stopped by one configuration write, all eight rows, the idle output
data, outputs held at zero credits, and the VC rotation at every output.

These survivors remain, with the reason that no test catches them:

* noc_row 0 (``output_port.sv``, class-1 VC index bit 1 stuck at 1): both class-1 VCs already have that bit set,
  and the value differs only when no VC is free, when nothing is allocated. The tool's proof of equivalence ran
  out of time.
* noc_row 31 (``input_vc.sv``, bit 1 of a class-1 VC's downstream VC on the east branch stuck at 1): the same
  reason as survivor 0, since a class-1 packet only ever takes VC 2 or 3. It first appeared in the draw made after
  the agent-bit change of design review finding R14, which changed the netlist that the draw is taken from.
* noc_row 97 (``input_vc.sv``, the entry route written every cycle): it rewrites only a free entry, or the head
  entry of a full VC whose route is already held. It is believed equivalent, and the proof was undecided.
* noc_row 108 (``input_port.sv``, ``fresh_valid`` stuck at 0): a head allocated in the cycle in which another VC's
  tail leaves the same input is offered a cycle later. The interface gives no pin-level timing for that case.
* router 26 (``input_vc.sv``, the hold check ignores a branch's credits): an allocated branch always holds a
  credit, because a VC is allocated only with five credits to one packet of at most five flits. Only a packet
  longer than the interface allows could show it.

The collision run has two streaming phases since ``router-first-pass``: three inputs stream 5-flit packets to one
output, and a waiting head may see at most three heads of another input allocated. The run fails on the
single-order allocator of design review finding R10 and passes on the present RTL. The mutant draws above were
run again with it, with the same results.

The runs were repeated after the agent-bit change of design review finding R14 (``make mutants``): the row's draw
of 30 then held survivors 0 and 31, the others are unchanged. The collision run gained a last phase for finding R13
(an idle input and two inputs streaming to one output, class 0 against class 1), and the APB reset run a sweep of
``rst_n`` phases around each ``pclk`` edge of a read in wait states for finding R15. The end-agent runs cover rows 0,
2, 3, 5 and 7 and fail on the flag design of finding R14.

Coverage
--------

``signoff run --only coverage`` (no exclusions):

=======  ===============  ================
level    lines            branches
=======  ===============  ================
noc_row  100% (425/425)   99.4% (162/163)
router   100% (275/275)   100% (103/103)
=======  ===============  ================

The one branch left is the arm of ``apb_slave.sv`` that keeps the slave in its drain state while the acknowledge
is still high two ``pclk`` edges after a transfer that follows an APB reset. At 1.0 GHz on ``clk`` the acknowledge
has always fallen by then.

Gate-level simulation
---------------------

All twelve runs pass on both synthesized netlists from three random starts and from all ones
(``signoff run --only gatesim``), and so do the final netlists of ``router-first-pass`` and ``noc_row-first-pass``.

Reset and scan-shift simulations
--------------------------------

``make reset-sim`` starts the row RTL in Icarus from all X, holds ``rst_n`` and ``presetn`` low for 40 ``clk``
cycles and checks every control output (every output but the flit data) on each clock edge until 300 cycles after
release. None is unknown. A reset synchronizer whose second stage is left out of the reset
(``tests/cases/reset_sim``) makes it fail. It covers one scenario, both resets together with idle links, and Icarus
resolves an X condition optimistically, so it can miss an X that reaches only a branch.

``make scan-shift`` checks each chain's order and polarity in the netlist and shifts random bits through every
chain in Verilator with ``test_mode`` and ``scan_en`` high. On the final netlists of ``router-first-pass`` and
``noc_row-first-pass``, all eight router chains (568 and 569 flops) and all eight block chains pass, chains 0 to 3
through sixteen router chains each. ``make sim-selftest`` shows it failing on a short chain, a wrong polarity, a
swapped order and a router skipped at the turn. It is a zero-delay, two-state shift test: capture and timing are
left to the scan mode's static timing.

``make allocation-stall`` runs the case of design review finding R11 on the row testbench. It fails, as expected:
the multicast head from ``local3`` leaves 2,320 cycles after the 20-cycle bound. It stands in ``signoff/pending``.

Final revision
--------------

Each configuration allows twelve bench runs, and the drop adds ten tests to the twelve of the base. The final
bench therefore runs several tests in one simulation. ``+tests=a,b`` runs the tests in turn, each from a reset of
both ``rst_n`` and ``presetn``, with its own checks and its own ``TEST ... PASS`` or ``TEST ... FAIL`` line, and the
run ends with ``BENCH PASS`` only if every test passed. ``+thresholds=16,1,255,0`` repeats ``+test=starvation`` at
each threshold. Other plusargs apply to every test of the run, and ``+test=NAME`` still runs one test. The runs of
``designs/noc_row_final.json`` and ``designs/router_final.json`` are the same:

=====================================================================================  ===========
run                                                                                    wall time
=====================================================================================  ===========
``+test=workload``                                                                     0.20 s
``+test=latency``                                                                      0.22 s
``+tests=random,end_agents,one_class``                                                 0.94 s
``+tests=random,counters,credits +seed=2``                                             1.49 s
``+tests=collision,reservation_crossed,reservation_rank``                              1.09 s
``+tests=core_reset,config``                                                           1.80 s
``+test=apb_reset``                                                                    1.87 s
``+test=starvation +thresholds=16,1,255,0``                                            1.84 s
``+tests=reservation_classes,reservation_exit,reservation_config,reservation_reset``   1.13 s
=====================================================================================  ===========

The wall times are Verilator's, from the row's run below. After ``make final-source``, both configurations pass:

.. code-block:: text

   $ signoff run signoff/noc_row_final.toml -j 2 --only lock,design,bench --out build/final_tb2/bench
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        13 of 13 items passed, 57 s
   $ signoff run signoff/router_final.toml -j 2 --only lock,design,bench --out build/final_tb2/bench_router
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        12 of 12 items passed, 50 s

Both print ``bench_port_throughput_pct=100`` and ``bench_hop_latency_cycles=5``, and their reports give 10.5 s and
9.8 s of simulation. Coverage, mutants and gate-level simulation were not run with this bench.

The drop's cases were also run on the base RTL, in a Verilator build of the final bench with ``rtl/`` and
``+tests=reservation_crossed,reservation_rank,starvation,reservation_classes,reservation_exit,reservation_config,reservation_reset
+thresholds=16,1,255,0``. ``reservation_crossed`` and ``starvation`` at threshold 0 pass there, as they must
without reservations, and the eight others fail. Each new check was seen to fail once:

=====================================  ==========================================================================
check                                  failed on
=====================================  ==========================================================================
bound of a tail                        base RTL (``reservation_classes``: class 1 multicast in cycle 319 against
                                       215; ``reservation_reset``: 799 against 458); a copy of
                                       ``reservation_exit.txt`` that bounds an agent's refused packet (335
                                       against 154)
one head before another                base RTL (``reservation_exit``: the agents' packets in cycle 130, the
                                       multicasts in 326; ``reservation_config``; ``reservation_classes``)
latest tail                            a copy of ``reservation_classes.txt`` that asks for the class 1 packet
                                       allocated in the take cycle one cycle earlier (323 against 322)
earliest head                          the cycle model with the threshold kept through ``rst_n`` (282 against 315)
flits in a window                      a copy of ``reservation_config.txt`` whose disabling write keeps the
                                       threshold at 16 (0 flits, 90 at least); base RTL (130 flits, none allowed)
=====================================  ==========================================================================

The generator also runs ``reservation_exit`` with the exit taken before north and requires it to fail. Copies of
the cycle model with one rule broken fail the cases as follows: one reservation for the router and a refusal of both
classes fail ``reservation_classes``, and ties that go to the longest wait, a count that must equal the threshold, a
raised threshold that ends the reservation and a write of 0 that ends none fail ``reservation_config``.

Left unchecked: a wait count that wraps after 255 passes ``starvation`` at 255, ``reservation_classes``,
``reservation_exit``, ``reservation_config`` and ``reservation_reset`` in the cycle model (specification, Final RTL
drop, Test plan). The unicast bound of ``reservation_reset`` after ``rst_n`` was not seen to fail. The one bad input
tried, a cycle model that keeps the reservation through the reset, passes it, because the threshold's reset value
of 0 ends that reservation. In both runs
the write that ``presetn`` met was carried out, so the path that writes again was not taken. In the out-enable parts
of ``reservation_config`` the model's deliveries differ from the RTL's by up to 10 cycles, because the model does not
time an output enable exactly, and the checks there hold at both ends of the write's timing instead. On
``reservation_classes`` and ``reservation_exit`` the RTL matched the model delivery for delivery.

The first mutant run on the final revision, with the sources of ``router-final-first``, caught 25 of 30, and two
drop tests gained a second part for its survivors. Each part starts from its own reset, builds its traffic in the
bench and checks head orders and tail bounds at the block pins by the Reservation rule. The cycle model, given the
same traffic, puts every head on the same cycle as the RTL. After its case, ``reservation_rank`` runs router 3 at
threshold 32, the value with bit 5 alone set. A unicast head from ``south3`` for ``north3`` stops the allocation
order, and three multicast heads start to starve in turn, on the west input's VC 0, the south input's VC 1 and the
west input's VC 1, so the youngest is numbered highest. Their heads must leave ``north3_out`` in that order and the
unicast head last, which survivors 2, 6 and 28 break. After its case, ``reservation_classes`` holds a class 1
reservation at router 0's west input, VC 3. A class 1 head from ``local0`` for east must leave after the
multicast (survivor 97), and of two class 0 heads of that input that wait together for ``south0``, the one on VC 1
must go first, because VC 0 was allocated last (survivor 27).

=============================  ===================  ====================
draw                           before the parts     with the parts
=============================  ===================  ====================
all modules (bar 26 of 30)     25 of 30 (83.3%)     29 of 30 (96.7%)
control logic (bar 14 of 20)   19 of 20             20 of 20
=============================  ===================  ====================

The figures with the parts are from ``signoff run signoff/router_final.toml --only bench,mutants -j 3``, in which
the bench passed in 70 s with 10.2 s of simulation over its nine runs, and the mutants took 274 s. Survivor 29,
``~packet_mask[b]`` stuck at 1 in the hold check of the west branch of the east input's VC 0, stays. An allocated
branch always holds a credit, because its VC had five credits for a packet of at most five flits, as for the
base's survivor 26. A probe outside the bench showed the mutant only with a six-flit packet, which the Interface
forbids. On the base RTL both extended tests still fail, and the other drop tests keep the verdicts given above.
Coverage and gate-level simulation were not run with the new parts.

Row-level mutants of the final revision
---------------------------------------

The row's draw lands on routers other than router 3, where the drop tests ran, and the row bench caught 24 of 30
(80%, bar 26) and 16 of 20 in control logic (``signoff run signoff/noc_row_final.toml -j 2 --only mutants``, 1,828
s). The survivors were reservation faults at routers 2, 4, 5 and 6 (the oldest pick, the age order, a branch of the
oldest head, an owner slot), a multicast test at router 1's south input and a class 1 VC index at router 5's local
output. Two new row tests come from the Reservation rule and the VC rotation, written by ``model/reservation_sweep.py``
(called by ``model/gen_cases.py``). ``+test=reservation_sweep`` starves four multicast heads from four inputs in turn
at every router and in both classes, with unicasts and a refused head beside them, in six cases (north or south
held, even or odd columns, the two VCs of each class swapped). ``+test=rotation`` sends three heads of each class to
every block output after idle spells. Each check was confirmed in the model, and 28 to 57 of each sweep case's checks
fail in the model without reservations.

=============================  ===================  ====================
draw                           before               with the new tests
=============================  ===================  ====================
all modules (bar 26 of 30)     24 of 30 (80%)       28 of 30 (93.3%)
control logic (bar 14 of 20)   16 of 20             18 of 20
=============================  ===================  ====================

The figures with the new tests are from ``signoff run signoff/noc_row_final.toml -j 2 --only mutants`` (1,413 s), and
the bench with ten runs passed in 16.6 s of simulation (``--only lock,design,bench``). Two survivors stay. Survivor 0
forces bit 1 of router 5's class 1 VC index at the local output: both class 1 VCs (2 and 3) have that bit set, so the
fault changes the index only in a cycle in which no VC is picked, and the index is loaded only in the cycle in which a
VC is picked. No test at the pins can show it, but the sign-off's proof did not decide it on the row. Survivor 4
needs a reservation at router 5's south input to complete while another head at that input is ready to request in
the next cycle and ranks ahead in the round robin, which no case sets up yet. In control logic, router 5's east VC 1
wait flag and router 4's north VC 3 entry mask survive. Coverage and gate-level simulation were not run with the new
tests.

Final revision in CI
--------------------

CI now runs the function checks of both final configurations on the sources of ``make final-source``. In the
rehearsal from a clean clone of 6dda1e4 (``.ci/run`` with an empty ``HOME``, at low priority beside a ``make
signoff``), with the final drop's reservation order in its generate form:

========================================  ==========================  ==========================
figure                                    ``noc_row_final``           ``router_final``
========================================  ==========================  ==========================
``design``, ``bench``                     14 and 14 items pass        pass
lines / branches                          100% / 99.5%                100% / 100%
mutants, all / control logic              93.3% / 90%                 96.7% / 100%
port throughput, hop latency              100%, 5 cycles              100%, 5 cycles
time                                      824 s                       366 s
========================================  ==========================  ==========================

The final revision's four-state reset simulation (``make final-reset-sim``) passed in the same rehearsal, with 0 of
the row's control outputs unknown 300 cycles after release. Before the generate form, Icarus stopped on the
reservation order's loop in ``always_comb`` (a variable index into a two-dimensional packed array, 96 elaboration
errors), so that simulation could not run on the final revision.
