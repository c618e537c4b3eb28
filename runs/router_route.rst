Router passes to GDS
====================

First pass
----------

``make router THREADS=8`` takes the router from synthesis through scan, clock tree, routing and the ECO round to
``build/router/final.gds``. The run is ``router-first-pass``. Its figures come from the full ``signoff`` run on
that database (``signoff run signoff/router.toml --record``) unless a row names ``make router-final-report``,
which reads the flow's own extracted parasitics.

.. image:: router_final.png

Result
~~~~~~

=========================================  =============================================
figure                                     value
=========================================  =============================================
die / core                                 123.876 x 123.930 um / 121.716 x 121.770 um
utilization (cells, taps, SRAMs)           46.05%
placed cells                               33,462 (1.8% SLVT)
setup WNS, func (SS / TT / FF)             +11.8 / +144.1 / +168.1 ps
hold WNS, func (SS / TT / FF)              +9.8 / +8.0 / +0.6 ps
setup WNS, scan (SS)                       +731.1 ps
fork loop (SS, final report)               +116.3 ps
clock insertion / skew / port skew (SS)    237.7 / 56.7 / 31.3 ps
hold buffers                               2,030 after the tree, 180 at global route
scan chains                                8 chains of 568 to 569 flops, each ending in a lockup latch
wire / vias / router violations            287,576 um / 353,392 / 0
DRC, LVS, antenna                          pass, pass, no rules in the kit
power (workload)                           87.0 mW, of which the SRAMs 70.7 mW
IR drop VDD / VSS                          1.62% / 1.43% (limit 0.75%)
=========================================  =============================================

Every check of the run passes except ``ir`` (open in ``signoff/pending``).

Cause and fix
~~~~~~~~~~~~~

The outline was sized from the scan netlist at 44%, with 10% allowed for the tree, the repairs and the hold
buffers. The hold buffers took more, so the routed router stands at 46.05%. With the final drop's 8% of logic
that gives about 48.6%, above the 48% limit. Most of the hold buffers sit on the shift paths (the chains are
ordered by location, not by clock leaf) and on the SRAM inputs.

Hanging the SRAM clock pins straight on the register tree's leaves clocked the SRAMs about 85 ps late and called
for 10,303 hold buffers. Each SRAM now has its own BUFx12 on the net above its nearest ungated leaf, which keeps
them near the register arrival.

The fork loop lost 36 ps against placement (+152.4 ps). Its worst path starts at ``u_output_north.credit_vc[0]``,
fans out through ``place2955`` (BUFx10, 16 loads) and spends 115.8 ps in one ``OA21x2`` at the end of a long
wire, ending at ``u_input_west.switch_request[3]``. The 150 ps reserve for the final drop is missed by 34 ps.

The worst setup endpoints are the south input's per-entry branch masks
(``u_input_south.gen_vc[2].u_vc.entry_mask[3]``, +11.8 ps at SS). They lie far from the route computation that
feeds them, next to the south SRAMs.

The IR drop is set by the SRAMs. ``signoff`` adds the specification's 1.5 mW to the 5.6 mW of internal power
that the kit's Liberty gives each SRAM, and the cells beside the SRAM pin edges are fed through M5 straps 5.4 um
apart. A denser M5 and M6 grid over the SRAM edges is the next change.

Not run or not met
~~~~~~~~~~~~~~~~~~

* Port registers sit up to 25.5 ps from the mean clock arrival (``make checks-skew``), against the 10 ps that the
  specification asks. ``signoff``'s own limit (5% or 30 ps) passes.
* The ECO stage found nothing to mend in this run, so its repair branch has not run yet.
* The kit has no antenna rules, so antenna repair has nothing to work on.

Second pass
-----------

The run is ``router-second-pass``, at the RTL with the agent bits of design review finding R14 (482 more
synthesized cells). It was built by ``make router THREADS=8`` and judged by the full ``signoff`` run that
``make signoff`` starts, then recorded by ``signoff run signoff/router.toml --record`` on the same database:
SIGNOFF OPEN, 26 checks pass and ``ir`` is open. Three changes went in:

* The floorplan keeps the frozen core of 121.716 x 121.770 um. Sized from the netlist, the larger RTL had grown
  the router to 124.416 x 124.470 um, which would have moved every router on the row.
* Each SRAM has its own M5 straps at 1.08 um over it, joined to its M4 rails and to the M6 straps. The core's
  5.4 um M5 pitch had crossed each 8.4 um wide SRAM once or twice. On the power grid alone, with the SRAMs'
  Liberty power, the worst drop fell from 8.8 mV to 2.4 mV (OpenROAD ``analyze_power_grid``, same activity).
* Timing repair at global route keeps 150 ps of setup margin, as placement does, in place of 50 ps.

===========================================  ==========================  ==========================
figure                                       ``router-first-pass``       ``router-second-pass``
===========================================  ==========================  ==========================
placed cells                                 33,462                      34,031
utilization (``make checks-utilization``)    46.05%                      46.45%
setup WNS, func (SS / TT / FF)               +11.8 / +144.1 / +168.1 ps  +132.7 / +188.2 / +213.4 ps
hold WNS, func (SS / TT / FF)                +9.8 / +8.0 / +0.6 ps       +15.4 / +10.9 / +3.3 ps
fork loop (SS, final report)                 +116.3 ps                   +145.4 ps
clock insertion / skew / port skew (SS)      237.7 / 56.7 / 31.3 ps      232.3 / 62.1 / 38.7 ps
wire / vias                                  287,576 um / 353,392        296,525 um / 360,563
DRC, LVS, router violations                  pass, pass, 0               pass, pass, 0
power (workload)                             87.0 mW                     87.1 mW
IR drop VDD / VSS (limit 0.75%)              1.62% / 1.43%               0.80% / pass
===========================================  ==========================  ==========================

26 checks pass. ``ir`` fails on VDD, 0.80% (5.6 mV) at ``sram_clock_buffer_5`` beside the north SRAMs, and is
listed in ``signoff/pending``. The next grid step is M5 core straps at 2.7 um.

The fork loop's worst path now runs from ``u_input_east.switch_request[0]`` to
``u_input_north.gen_vc[1].u_vc.head_tail``. Its launch flop is clocked 40.1 ps after its capture flop (252.9 against
212.8 ps), so the tree's skew costs the loop more than its logic does. It misses the 150 ps reserve by 4.6 ps.

Third pass, rebuilt in a clean clone
------------------------------------

``router-third-pass`` is the router rebuilt by ``make signoff THREADS=8`` in a clone whose ``build`` folder
started empty (d6949f4; the router's files are the same as for the second pass). Its ``signoff`` run in that
command ended SIGNOFF OPEN with 26 checks passing and ``ir`` open, setup +134.4 ps (SS) and hold +0.6 ps (FF),
and its ``record`` check found the figures within 2% of ``runs/signoff.csv``. The build took 3,682 s and the
run 2,423 s with 4 jobs; the IR figure and the other checks' figures were not copied out of that run.

Fourth pass, rebuilt in a clean clone at 14 threads
----------------------------------------------------

``router-fourth-pass`` is the router rebuilt by ``make signoff THREADS=14 SIGNOFF_JOBS=8`` in a clone of 1037aaa
whose ``build`` folder started empty (the router's files are the same as for the second and third passes). The
build took 3,150 s. At 14 threads the placement and tree differ from the 8-thread runs, and the routed router
missed hold by 10.5 ps on 17 endpoints, so for the first time its ECO round had work: it added 9 hold buffers
(hold +3.2 ps in the repair's own estimate, with its 3 ps margin), rerouted the 39 nets that it touched (110
violations after the first pass, 0 after three repair iterations) and reported setup +136.2 ps and hold -1.8 ps
on its extracted wires.

Its ``signoff`` run in that command (1,527 s) ended SIGNOFF FAIL with 25 checks passing: ``slack`` failed on one
hold miss at FF in both modes, -1.8 ps from ``u_input_south.link_flit[52]`` to the south input's low SRAM
``wdata_in[52]`` (1 of 9,898 endpoints in func), and ``ir`` stayed open at 0.80% on VDD. ``drc``, ``lvs`` and
``routing`` passed on the rerouted database, and the ``record`` check found the figures within 2% of
``runs/signoff.csv`` (setup +139.3 ps at SS, 87.07 mW, 296,580 um of wire). The hold miss is listed in
``signoff/pending``. Next: time the router again after its ECO reroute, and repeat the round while hold misses.

Fifth pass, rebuilt in a clean clone with an 8 ps ECO hold margin
-----------------------------------------------------------------

``router-fifth-pass`` is the router rebuilt by ``make signoff THREADS=14 SIGNOFF_JOBS=8`` in a clone of 3cc098c
whose ``build`` folder started empty, on a new machine. Against the fourth pass only the ECO round's hold margin
changed, from 3 to 8 ps, since that pass's reroute took 5.0 ps back. The build took 1,913 s. The routed router
missed hold by 10.8 ps (115 endpoints); the round added 72 hold buffers, rerouted the 271 nets that it touched
(431 violations after the first pass, then 9, 10, 1, 1 and 0) and reported setup +131.5 ps and hold +4.6 ps on its
extracted wires.

Its ``signoff`` run in that command (944 s) met timing in both modes at every corner: setup +133.6 ps (func, SS),
hold +4.6 ps (func, FF: ``u_input_south.link_flit[46]`` to the south input's low SRAM ``wdata_in[46]``) and
+14.8 ps at SS. ``drc``, ``lvs``, ``routing``, ``gatesim``, ``mutants`` and ``record`` passed. It ended SIGNOFF
FAIL with 26 checks passing, because ``slack`` found nothing under the pending row of the fourth pass's hold miss
(since removed), and ``ir`` stayed open: 0.80% on VDD (5.6 mV at ``sram_clock_buffer_3``, 48.1, 114.2 um).

The pending row was then removed (ee6440e), the clone was brought to that commit (no build input changed), and
``signoff run signoff/router.toml -j 2`` was run again in the clone before the row's run read it: SIGNOFF OPEN,
27 checks passing, ``ir`` open at 0.80%. The routed router's final report (``flow/router/final_report.tcl`` on the
final database) reads setup +131.5 ps at SS, hold +19.0 ps at SS and +4.6 ps at FF, and the fork loop +146.5 ps
(``u_input_east.switch_request[0]`` to ``u_input_north.gen_vc[1].u_vc.head_tail``, launch clocked 40.1 ps after
capture).

Clock-tree balancing, tried and not kept
----------------------------------------

The routed tree of the fifth pass spreads the register clock arrivals over 57 to 62 ps at SS. Read on the tree
stage's database (placement parasitics, SS, each register taken midway between early and late), the spread is
52 ps (235.5 to 287.4 ps) and has two parts. The ungated registers span 39 ps by region: leaves near the clk pin
arrive at 248 ps and those in the north-west corner at 277 ps, because the H-tree's level-5 buffers drive 9 to 19
leaf clusters (16.6 to 40.2 fF) and the heavy ones also slow their leaves' input slew (48.0 and 54.0 ps against
36.5 and 34.2 ps on the two paths compared). The ten gated port trees sit 17 ps before the ungated mean (235.5 to
261.0 ps against 262.1 ps), which is what puts the port registers 25.6 ps from the mean.

The attempt (a55d8de, run ``router-tree-balance``) upsized the 33 level buffers that drive more than 25 fF and
gave each of the 504 leaf drivers a buffer stage of its own, so that trimming one leaf no longer changes its
neighbours' load, then sized each stage and leaf driver over ten passes toward the latest leaf's arrival.
Cells of one input capacitance were used for the leaf drivers, and both cell lists were ordered by the delay they
were measured to add at a leaf (ASAP7's larger buffers are slower at a leaf's light load).

==========================================  ==============================  ==============================
figure (SS unless named)                    base tree (this machine)        balanced tree
==========================================  ==============================  ==============================
register arrivals at the tree, placement    235.5 to 287.4 ps               270.3 to 294.3 ps
hold buffers added by the tree stage        2,033                           1,674
register arrivals, routed and extracted     57 to 62 ps apart (fifth pass)  247.4 to 280.5 ps (33.1 ps)
hold buffers added by the ECO round         73                              470
setup, func (``final_report.tcl``)          +131.3 ps                       +107.1 ps
hold, func at FF                            +5.3 ps                         +5.3 ps
fork loop                                   +146.5 ps (fifth pass)          +133.8 ps
==========================================  ==============================  ==============================

The spread halved, but the balance made on placement parasitics did not hold after routing (the gated port
trees ended 9 to 19 ps after the ungated mean), the stages added about 20 ps of insertion, and the fork loop got
worse. Its worst path now runs from ``u_input_east.switch_request[0]``, clocked at 285.8 ps (late), to
``u_input_north.gen_vc[0].u_vc.head_entry_mask[3]``, clocked at 238.9 ps (early), with only the first 89 ps of the
tree in common. With 5% derate each side, a path whose two registers share so little of a 280 ps tree loses about
20 ps to derate alone, so a balanced tree does not by itself give the loop its reserve.

Two trims on later parasitics were tried. On global-route parasitics the leaves stood 277 to 305 ps and eight
passes left 139 of 504 still off by more than 2.5 ps, and the following repair stopped with EST-0104 (the
parasitics of the resized cells' nets were not estimated again). On the extracted wires of the routed database
the trim converged (464 of 504 leaves within 2.5 ps of 273.8 ps after eight passes, 1,291 cells resized), but the
ECO round's partial reroute of the 3,343 nets it touched stopped on DRT-1231 (no access point at
``u_input_south.gen_vc[1].u_vc.entry_mask[44]/SI``), as the row's did on its third pass.

The base tree was restored for the sixth pass (f9b0e53). A tree for the fork loop has to give the allocators and
the input VCs' head registers a common branch as far down as it can, so that reconvergence pessimism removes the
derate, rather than balance leaves that are far apart; a trim after routing needs the whole-route ECO of the row.

Sixth pass, with the changed locked limits
------------------------------------------

``router-sixth-pass`` is the router rebuilt by ``make signoff THREADS=14 SIGNOFF_JOBS=8`` at f9b0e53, in the
working checkout, whose build folder had been emptied on this machine earlier in the day (the router's files are
those of the fifth pass). The tree stage onward ran in the command (1,061 s); synthesis to placement came from a
``make router`` of the same files earlier that day. The build repeated the fifth pass exactly: the routed router
missed hold by 11.5 ps (121 endpoints), the round added 72 hold buffers, and it reported setup +131.5 ps and hold
+4.6 ps on its extracted wires.

The locked limits no longer add 1.5 mW to each SRAM. The router's power fell from 87.1 to 72.1 mW, but the IR drop
did not move: 0.80014% (5.6 mV) at ``sram_clock_buffer_3`` (48.1, 114.2 um), the BUFx12 that drives one north
SRAM's two clock pins. The run in the command ended SIGNOFF FAIL with 27 checks passing, on ``ir`` (its pending
row had been taken out ahead of the run, on the expectation that the drop would follow the SRAM power) and on
``record`` (power 72.071 against the recorded 87.064 mW). The row was put back, the power recorded again
(``signoff run signoff/router.toml --only power --record``), and the router's run repeated.

Where the flow's area goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the final database by instance name and cell (fillers left out), against the synthesized netlist
(``build/router/synth/stat.txt``, 5,811.6 um2 with the SRAMs):

=====================================  ========  ============  =============================================
part                                   cells     area (um2)    added by
=====================================  ========  ============  =============================================
SRAMs                                  10        2,340.8       synthesis
flip-flops                             4,550     1,658.5       scan swap, +331.7 over the 1,326.8 of DFFHQNx1
logic and synthesis buffers            22,215    2,017.5       synthesis, less buffer removal, plus sizing
repair buffers (``place*``, ...)       1,904     226.7         repair at placement and global route
hold buffers (``hold*``)               2,385     233.1         tree stage 2,033, global route 247, ECO 72
clock tree                             1,029     176.8         tree stage, BUFx12 throughout, SRAM taps
port buffers                           1,377     100.6         floorplan (``input*``, ``output*``)
tap cells                              3,625     105.7         floorplan
ties and lockup latches                648       29.7          placement (tie spreading) and scan
total                                  37,743    6,889.5       46.48% of the 14,821.4 um2 core
=====================================  ========  ============  =============================================

The flow adds 1,077.9 um2 (7.3 points of utilization): the scan swap 331.7, the hold buffers 233.1, the clock tree
176.8, taps 105.7, port buffers 100.6, and about 100 um2 of repair and sizing over synthesis. The base target of
about 44% is 6,521 um2, 368 um2 less. The final drop adds 294.3 um2 at synthesis (31,722 cells against 29,203,
``make final-synth``), which would put the final revision at about 48.5% with the same overheads.

Run again after those two changes, ``signoff run signoff/router.toml -j 4`` ended SIGNOFF OPEN with 28 checks
passing (``record`` among them) and ``ir`` open at 0.80%:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 934 s
           fail drop/VDD: 0.80014 % (at most 0.75), 5.6 mV at sram_clock_buffer_3 (48.114, 114.21) [open: ...]
   figures: ... power_mw=72.071 period_ns=1 setup_slack_ns=0.13355 hold_slack_ns=0.004563 ...
   SIGNOFF OPEN router (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

The final report (``make router-final-report``) reads setup +131.5 ps at SS, hold +19.0 ps at SS and +4.6 ps at
FF, and the fork loop +146.5 ps, as on the fifth pass.

Final revision, first build
---------------------------

``router-final-first`` is the final revision's router, built by ``make final-router THREADS=6`` at 53d5a78: the
base Makefile and flow scripts, unchanged, on the sources with ``eco/rtl.patch`` applied (``eco/README.rst``),
from synthesis to GDS and its views. It was built once, by hand, beside the sixth pass; ``make signoff`` does not
build it yet.

==========================================  ==========================  ==========================
figure                                      base, sixth pass            final revision
==========================================  ==========================  ==========================
synthesized cells / area with SRAMs         29,203 / 5,811.6 um2        31,722 / 6,105.9 um2
flip-flops                                  4,550                       4,860
placed cells, taps and SRAMs                6,889.5 um2                 7,248.2 um2
utilization (``make checks-utilization``)   46.48%                      48.90% (fails the 48% limit)
hold buffers (tree, global route, ECO)      2,033 / 247 / 72            1,998 / 158 / 140
setup, func at SS (``final_report.tcl``)    +131.5 ps                   +121.7 ps
hold, func at FF                            +4.6 ps                     +5.9 ps
fork loop                                   +146.5 ps                   +133.6 ps
==========================================  ==========================  ==========================

The drop adds 358.7 um2 in the layout (294.3 um2 at synthesis): 113.0 um2 of flip-flops, 200.7 um2 of logic, 43.1
um2 more repair buffers and 9.1 um2 more clock tree, with 7.4 um2 fewer hold buffers. At 48.90% the final revision
misses the 48% at which the work is done, so the base must give back room first (the accounting above: hold
buffers, clock tree and port buffers). The fork loop's worst path in the final revision runs from
``u_input_north.gen_vc[3].u_vc.head_entry_mask[4]`` (clocked at 268.5 ps) to ``u_output_west.free[2]`` (233.9 ps):
the drop costs the loop 12.9 ps against the base's path, and the tree's skew between the two registers, with
derate, 34.6 ps.

Its ``signoff`` run (``signoff run signoff/router_final.toml -j 6``, 971 s) ended SIGNOFF FAIL with 28 checks passing,
on ``mutants`` (25 of 30 caught, 83.3% against 85%; the survivors lie in the drop's logic and are listed in
``signoff/pending``) and ``record`` (no figures recorded yet for this configuration). Setup, hold, electrical,
routing, ``drc``, ``lvs``, ``equiv``, ``gatesim``, bench (12 of 12, lines and branches 100%) and ``power`` (73.0 mW)
pass, and so does ``ir``, at 0.716% on VDD (5.0 mV at ``sram_clock_buffer_9``), since the SRAM clock buffers fell in
other places. The pin comparison against the base's database (``[frozen]``, start ``build/router/final.odb``):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 98 s
           pins: 0 changes
           pin_order: 0 changes
           outline: 0 changes
   cells_added 8798, cells_removed 5923, cells_resized 17856, cells_moved 28178, nets_rerouted 39703

Seventh pass, area map in synthesis
-----------------------------------

``router-seventh-pass`` and ``router-final-second`` are both revisions' routers, built by ``make router THREADS=5``
and ``make final-router THREADS=5`` side by side at 2906fb9, from synthesis to GDS, and then taken up unchanged by
``make signoff THREADS=7 SIGNOFF_JOBS=4`` at 1a16bef, which now builds and signs off both revisions. Two changes
went in:

* Synthesis maps the logic for area (ABC's ``amap``, then sizing against the period) instead of for delay with
  buffering (``map -B 0.9`` and ``buffer -c``). Before the change was made, the final revision's RTL went through
  synthesis, placement and the tree stage with each script in a scratch workspace (``router-area-map``): 6,105.9
  against 5,643.9 um2 at synthesis, 6,801 against 6,510 um2 at placement (setup +147.8 and +133.8 ps), and 7,206
  against 6,933 um2 after the tree (setup +41.4 and +56.2 ps, the same repair margins), so the flow's timing repair
  restores what the area map gives up.
* Each SRAM's clock buffer is placed 6 um into the core from the SRAM's pin edge instead of at the pin, where it
  sat at the end of a rail that starts at the SRAM's halo, beside the worst VDD drop of every pass so far.

=========================================  ==========================  ==========================  ==========================
figure                                     base, sixth pass            base, seventh pass          final, second build
=========================================  ==========================  ==========================  ==========================
synthesized cells / area with SRAMs        29,203 / 5,811.6 um2        23,060 / 5,404.8 um2        24,863 / 5,643.9 um2
logic (less repair, hold, clock, ports)    2,017.5 um2                 1,749.4 um2                 1,900.5 um2
repair buffers                             226.7 um2                   246.1 um2                   290.7 um2
hold buffers (tree, global route, ECO)     2,033 / 247 / 72            2,103 / 201 / 5             2,136 / 117 / 124
placed cells, taps and SRAMs               6,889.5 um2                 6,646.1 um2                 6,961.2 um2
utilization (``make checks-utilization``)  46.48%                      44.84%                      46.97%
setup, func at SS (``final_report.tcl``)   +131.5 ps                   +111.4 ps                   +57.0 ps
hold, func at FF                           +4.6 ps                     +4.2 ps                     +7.5 ps
fork loop                                  +146.5 ps                   +144.2 ps                   +120.5 ps
=========================================  ==========================  ==========================  ==========================

The area map takes 268 um2 of logic out of the base and brings it to 44.84%, about the 44% it was sized for, and
the final revision to 46.97%, under the 47% projected for the drop and the 48% at which the work is done. The
flow now adds 1,241.3 um2 over synthesis in the base, since the sizing and repair that the delay map did in
synthesis move to the flow. Setup slack falls by 20.1 ps in the base and by 64.7 ps in the final revision,
whose worst path is no longer the fork loop. The loop loses 2.3 ps in the base and stays under the 150 ps
reserve (+144.2 ps); the final revision, with the drop in the loop, keeps +120.5 ps.

In ``make signoff``, the base router's run (``signoff run signoff/router.toml -j 4``, 1,023 s) ended SIGNOFF FAIL
with 27 checks passing: ``ir`` failed only because nothing failed under its pending row any more, and ``record`` on
the figures that the area map moved. The static IR drop now passes on both rails, so the SRAM clock buffers'
place was the cause of every pass's VDD miss:

.. code-block:: text

   pass drop/VDD: 0.71971 % (at most 0.75), 5.04 mV at sram_clock_buffer_7 (75.114, 32.13)
   pass drop/VSS: 0.70786 % (at most 0.75), 4.96 mV at clkbuf_0_u_output_north.out_clock (89.208, 108)
   fail cell_area_um2: 4199.6, recorded as 4437.4 (within 88.7)
   fail setup_slack_ns: 0.10681, recorded as 0.13272 (within 0.02)
   fail synth_cells: 23050, recorded as 29193 (within 584)
   fail wire_length_um: 2.896e+05, recorded as 2.9652e+05 (within 5.93e+03)
   SIGNOFF FAIL router (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The final revision's run (``signoff run signoff/router_final.toml -j 4``, 1,160 s) ended SIGNOFF FAIL with 29
checks passing, on ``record`` alone (its figures moved, and ``timed_endpoints`` had never been recorded). Its
``frozen`` check again found pins, pin order and outline unchanged against the base's new database, and
``mutants`` passed with the drop's new test parts (``runs/function.rst``). The IR row was removed from
``signoff/pending``, and both revisions' figures were recorded (``signoff run ... --only
bench,size,placement,routing,power,slack,exceptions --record``, and ``--only constrained --record`` for the final
revision's ``timed_endpoints``): power 72.1 mW in the base and 73.0 mW in the final revision, setup slack +106.8 and
+58.8 ps, hold +4.2 and +6.4 ps, 23,050 and 24,853 synthesized cells. With nothing else failing, a run of either
configuration on these databases is expected to end SIGNOFF PASS; that run has not been made yet.

Run again on the same databases after the figures were recorded, ``signoff run signoff/router.toml -j 4`` ended:

.. code-block:: text

   SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the first level of the design that signs off. Its layout picture is ``runs/router_final.png``. The final
revision's run on its databases (``signoff run signoff/router_final.toml -j 4``) ended the same way, with the pin
comparison against the base's database among its checks:

.. code-block:: text

   SIGNOFF PASS router_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Eighth pass, from a clean checkout
----------------------------------

``router-eighth-pass`` and ``router-final-third`` are the routers of ``make signoff THREADS=7 SIGNOFF_JOBS=4`` at
f890ed5, run in a fresh clone with an empty build folder on a new machine. The router's files are those of the
seventh pass. Both builds ran side by side (2,936 and 3,048 s), and each router's ``signoff`` run in the command
ended SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS router_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=====================================  ==========================  ==========================
figure (signoff, extracted)            base                        final revision
=====================================  ==========================  ==========================
setup at SS, func                      +107.2 ps                   +62.6 ps
hold at FF, func                       +5.7 ps                     +6.0 ps
utilization                            44.84%                      46.97%
static IR drop (worst rail)            0.720%                      0.724%
power                                  72.1 mW                     73.0 mW
fork loop (router-final-report)        +142.9 ps                   +123.9 ps
mutants, all / control                 96.7% / 100%                96.7% / 100%
=====================================  ==========================  ==========================

The figures differ from the seventh pass's by a few picoseconds (+106.8 ps setup, +4.2 ps hold, +144.2 ps fork loop in
the base), whose routers were built by ``make router`` and ``make final-router`` beside its ``make signoff``, not
in it. The fork loop stays short of the 150 ps reserve. The
final revision's row of this pass and the pin comparison read these databases.

``signoff run signoff/router.toml --release -j 2`` and ``signoff run signoff/router_final.toml --release -j 2``,
run on these databases from a clone of f890ed5 that sits beside the locked limits (so that ``lock`` compared them),
ended:

.. code-block:: text

   SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS router_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Inside ``make signoff``, whose clone did not sit beside the locked limits, ``lock`` was not applicable. ``make
handoff HANDOFF_LEVELS=router`` then wrote both revisions' router views (24 files; ``clk`` insertion 162.0, 194.9
and 253.1 ps at FF, TT and SS in the base, 158.6, 191.9 and 251.3 ps in the final revision), and
``make checks-utilization`` and ``make final-checks-utilization`` passed at 44.84% and 46.97%.

Tenth pass, on a new machine
----------------------------

``router-tenth-pass`` and ``router-final-fourth`` are the routers of ``make signoff THREADS=7 SIGNOFF_JOBS=4`` at
5f052d8, run in a fresh clone with an empty build folder on a new machine. The base router's files are those of the
eighth pass. The final revision's ``reservation.sv`` builds its oldest-starving order with generate blocks in place
of a loop in ``always_comb``, because Icarus stopped on the loop's variable index into a two-dimensional packed array
(96 elaboration errors) and the final revision's four-state reset simulation could not run. The logic is the same,
but synthesis gives 25,117 cells and 5,657.2 um2 against 24,863 and 5,643.9 um2 before. The builds ran side by side
(3,348 and 3,086 s).

.. code-block:: text

   SIGNOFF PASS router: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL router_final (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
           fail setup_slack_ns: 0.10947, recorded as 0.058756 (within 0.02)

=====================================  ==========================  ==========================
figure (signoff, extracted)            base                        final revision
=====================================  ==========================  ==========================
setup at SS, func                      +107.0 ps                   +109.5 ps
hold at FF, func                       +5.6 ps                     +0.9 ps
static IR drop (worst rail)            0.720%                      0.712%
power                                  72.1 mW                     73.0 mW
fork loop (router-final-report)        +142.6 ps                   +126.1 ps
mutants, all / control                 96.7% / 100%                96.7% / 100%
=====================================  ==========================  ==========================

The base router repeats the eighth pass within 0.2 ps. The final revision's router gained 46.9 ps of setup and lost
5.1 ps of hold. Its first ECO round read hold +0.9 ps and had nothing to repair, because the round repairs only a
negative slack, so the final router's hold margin is the smallest of any pass. Its only failure was ``record``, whose
setup figure had moved by more than 2% of the period. ``signoff run signoff/router_final.toml --only slack --record``
renewed its three slack figures in ``runs/signoff.csv``. The fork loop still misses the 150 ps reserve in the base
(listed in ``signoff/pending``).

With the figures recorded, ``signoff run signoff/router_final.toml -j 3 --out build/signoff/router_final-recorded``
on the same database (2,246 s, beside the rows' builds) ended:

.. code-block:: text

   SIGNOFF PASS router_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
