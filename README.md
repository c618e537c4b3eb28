# Heliodor-NOC row

Heliodor-NOC is one network row of a 64-tile inference processor. The block `noc_row` holds eight tree-multicast
mesh routers in a row and the shared row logic at its west end, in ASAP7 at 1.0 GHz. A packet carries a 64-bit
destination bitmap, and each router splits it by XY quadrant into up to five replicas that leave in the same
cycle. The router is one partition (`router`, 10 two-port SRAMs), hardened once and placed eight times. The row
logic holds the APB3 register interface on its own clock, the configuration broadcast and 80 event counters.

![Routed router](runs/router_final.png)

![Routed row](runs/noc_row_final.png)

The router signs off in both revisions; the row does not yet, and release 1.0 is not marked. The latest build is
the tenth pass, `make signoff THREADS=7 SIGNOFF_JOBS=4` at 5f052d8 in a fresh clone with an empty build folder on a
new machine (`runs/router_route.rst`, `runs/noc_row_route.rst`). Its routers end SIGNOFF PASS: `router-tenth-pass`
with 28 checks (setup +107.0 ps at SS, hold +5.6 ps at FF, IR 0.72%), and `router-final-fourth` with 29 checks once
its slack figures, which the final drop's new form of the reservation order moved, were recorded (+109.5 ps, +0.9 ps,
IR 0.71%), with pins, pin order and outline unchanged against the base. The final revision's row
(`noc_row-final-fourth`) ends SIGNOFF FAIL with 26 checks passing (`drc`, `lvs`, `routing`, IR 1.88%, `gatesim` and
mutants 93.3% among them, hold +2.8 ps). It misses setup by 205.5 ps at SS on 11 endpoints and scan-mode output setup by 122.6 ps, and
breaks the slew limit on 20 pins and the capacitance limit on 3, all behind a few row logic nets that the first ECO
round's whole reroute lengthened; hold is met. The project's own scripts ran on the final revision for the first
time: its scan shift and four-state reset simulation pass, its flat timing meets all 14 link groups, and its skew and
all-paths timing miss as the base's do. The base row's whole reroute in the same pass was killed when the machine
ran out of memory (34 GB, with no swap space), so the base row's results in this file are those of the ninth pass,
on the previous machine.

The ninth pass's base row (`noc_row-ninth-pass`, `make signoff` at fb63edd) ended SIGNOFF OPEN with 28 checks
passing, `drc`, `lvs`, `routing`, `ir`, `electrical`, `levels` and `mutants` among them, and missed hold by 2.6 ps at
FF on 7 row inputs into router 6. Rebuilt at 38e4f74 with the routers set 5 ps ahead of the row's mean and signed off
with `--record` (`noc_row-ninth-pass-b`), it missed hold by 1.9 ps on 4 row inputs into router 4 and passed every
other check. `make handoff` wrote all 48 views of both levels and both revisions from the ninth pass's databases
(PASS); it has not been run on the tenth pass's. Every miss that is known stands in `signoff/pending`, and the
project's own targets below say where they stand.

## RTL freeze

The RTL of this revision is frozen, with these outlines:

| level | width | height | core |
| --- | --- | --- | --- |
| `router` | 123.876 um | 123.930 um | 121.716 x 121.770 um (14,821 um2), 46.05% utilization at the freeze (`router-first-pass`), 44.84% on `router-seventh-pass` |
| `noc_row` | 1091.664 um | 132.570 um | 1091.664 x 132.030 um (144,132 um2); routers on a 131.328 um pitch from x = 44.064 um, at y = 6.48 um |

From here an RTL change needs a reason from a report, a review finding or a failing test. One change has been made
since the freeze, for design review finding R14: the head's west and east agent flags became one agent bit for each
row and side (head bits 71:64 and 79:72), so that a packet can reach a column 0 or column 7 tile and an edge agent
together. It adds 482 cells to the synthesized router and no pin. Findings R12, R13 and R15 needed no RTL change
(see the Design review document). Finding R11 (the allocation order stalls behind a head that cannot request) is still
open, and the final drop bounds its multicast case.

## Final RTL drop

The final drop adds multicast anti-starvation to the router (specification, Final RTL drop): a wait count in
each input VC, a threshold in `cfg[23:16]`, and one reservation for each class that takes its head's outputs in a
fixed order. It is an ECO on the frozen design. Its RTL and testbench changes are the patches `eco/rtl.patch` and
`eco/tb.patch`, which `make final-source` applies to a copy of the sources, and the final revision is laid out by
the base Makefile and flow in a workspace of that copy (`eco/README.rst`). Its rules were reviewed before the RTL
(design review findings R16 to R24), and its reservation is model-checked (`make model`). Where it stands:

| item | result | run |
| --- | --- | --- |
| synthesized router | 25,117 cells and 5,657.2 um2 with the area map, against the base's 23,060 and 5,404.8 um2 (+252.4 um2) | `make final-synth` (tenth pass) |
| block testbench | every base test and the ten drop tests pass on the final RTL at both levels; coverage row 100% / 99.5%, router 100% / 100%; mutants row 93.3%, router 96.7% | CI function checks of both final configurations (rehearsal at 6dda1e4, `runs/function.rst`) |
| reservation model | no hang in 325,353 states; the order with north first hangs | `make model`, `make model-selftest` |
| router layout | SIGNOFF PASS, 29 checks: setup +109.5 ps (SS), hold +0.9 ps (FF), fork loop +126.1 ps against the base's +142.6 ps, IR 0.712%, pins, pin order and outline unchanged against the base, mutants 96.7% (29 of 30) | `router-final-fourth` (`runs/router_route.rst`) |
| row layout and sign-off | SIGNOFF FAIL, 26 checks passing: `drc`, `lvs`, `routing`, IR 1.88%, `gatesim`, mutants 93.3%, hold +2.8 ps; setup -205.5 ps (SS) and scan output setup -122.6 ps behind row logic nets that the first ECO round's whole reroute lengthened, 20 slew and 3 capacitance pins; `frozen` without a base row to compare, `levels` and `record` as listed in `signoff/pending`. The ninth pass's row (`noc_row-final-third-b`) had setup +34.4 ps and hold +3.3 ps, with 58 slew pins open | `noc_row-final-fourth` (`make signoff` at 5f052d8, `runs/noc_row_route.rst`) |

## Targets and results

Each figure names the run that made it. The final revision's own checks have run under `make signoff` since the
tenth pass. The base row's figures are the ninth pass's, whose row was not rebuilt on the tenth.

| target | specification | base | final revision | run |
| --- | --- | --- | --- | --- |
| core clock `clk`, router | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +107.0 ps (SS), hold +5.6 ps (FF), both modes | +109.5 ps, +0.9 ps | `router-tenth-pass`, `router-final-fourth` (signoff) |
| core clock `clk`, row | as above | setup +9.4 ps, hold -1.9 ps (FF) on 4 row inputs into router 4 (`noc_row-ninth-pass-b`); at fb63edd +11.9 ps, -2.6 ps | setup -205.5 ps (SS) on 11 endpoints behind over-loaded row logic nets, -8.1 ps at TT, scan output setup -122.6 ps; hold +2.8 ps (FF) | `noc_row-ninth-pass`, `noc_row-final-fourth` (signoff) |
| router-to-router links, flat | setup and hold met on all 14 link groups at SS and FF | all 14 met (worst hold +29.8 ps at FF, router 4 west to router 3 east); all paths together miss setup by 22.1 ps and hold by 28.7 ps (FF), and the inbound router port budgets are not covered | all 14 met (worst hold +1.9 ps at FF, router 4 west to router 3 east); all paths miss setup by 205.5 ps and hold by 40.2 ps (FF), and the inbound port budgets are not covered | `noc_row-ninth-pass`, `noc_row-final-fourth` (`make checks-flat-timing`, `make final-checks-flat-timing`) |
| fork loop reserve | at least 150 ps of setup slack in the base | +142.6 ps (+146.5 ps before the area map; a balanced tree gave +133.8 ps) | +126.1 ps with the drop in the loop | `router-tenth-pass`, `router-final-fourth`, `router-sixth-pass`, `router-tree-balance` (`make router-final-report`) |
| port throughput | at least 99% on every output | 100% (both classes, each class alone 100%) | 100% | bench `+test=workload`, `+test=one_class` (CI function checks of both revisions) |
| head-flit hop latency | at most 6 cycles | 5 cycles | 5 cycles | bench `+test=latency` |
| router utilization | about 44% in the base, at most 48% with the final drop | 44.84% | 47.00% | `router-eighth-pass`, `router-final-fourth` (`make checks-utilization`, `make final-checks-utilization`) |
| router cells | planned 22,000 | 23,050 synthesized (signoff's count) | 25,107 | `router-tenth-pass`, `router-final-fourth` |
| row logic cells | planned 13,000 | 17,869 synthesized | the same row logic | `noc_row-place-resynth` |
| channels between routers | at most 8 um | 7.452 um | 7.452 um | `noc_row-ninth-pass`, `noc_row-final-fourth` (`make checks-channels`, `make final-checks-channels`) |
| SLVT share | at most 35% of cells | router 4.69%, row 0.01% | router 6.83%, row 0.10% | `router-eighth-pass`, `noc_row-ninth-pass`, `noc_row-final-fourth` (`make checks-slvt`, `make final-checks-slvt`) |
| port registers against the mean clock arrival | within 10 ps | router up to 25.6 ps (SS) | router up to 24.1 ps (SS) | `router-sixth-pass`, `router-final-fourth` (`make checks-skew`, `make final-checks-skew`) |
| adjacent router `clk` pins | within 40 ps at every corner | 7.3 ps (SS), 2.7 ps (FF), 4.5 ps (TT), routers 3 and 4 | 16.6 ps (SS), 17.1 ps (FF), 3.8 ps (TT), routers 3 and 4 | `noc_row-ninth-pass`, `noc_row-final-fourth` (`make checks-skew`, `make final-checks-skew`) |
| router registers against the row's mean arrival | within 10 ps | router means +28.1 to +39.9 ps (SS), +8.2 to +12.2 ps (FF), +13.0 to +21.3 ps (TT); the flow balances on the router view's clock insertion, about 40 ps below the routers' mean register arrival at SS | +6.3 to +23.0 ps (SS), -14.3 to +4.1 ps (FF), -1.7 to +5.7 ps (TT) | `noc_row-ninth-pass`, `noc_row-final-fourth` (`make checks-skew`, `make final-checks-skew`) |
| static IR drop | 0.75% router, 2.25% block grid | router 0.720%, row 1.98% | router 0.712%, row 1.88% | `router-tenth-pass`, `router-final-fourth`, `noc_row-ninth-pass`, `noc_row-final-fourth` (signoff `ir`) |
| scan | 8 chains per router, 4 at the top | router 8 chains of 568 to 569 flops; row chains 4 to 6 of 1,183 to 1,185 clk flops, chain 7 of 84 pclk flops | router 8 chains of 607 to 608 flops; row chains 0 to 3 of 9,720 stages through 16 router chains each, 4 to 6 of 1,183 to 1,185, chain 7 of 84 pclk flops; every chain shifts | `noc_row-ninth-pass`, `noc_row-final-fourth` (`make scan-shift`, `make final-scan-shift`) |
| reset | no control output unknown after reset | 0 of the row's control outputs unknown | 0 | `make reset-sim`, `make final-reset-sim` (tenth pass) |
| coverage | 90% of lines and branches | row 100% / 99.4%, router 100% / 100% | row 100% / 99.5%, router 100% / 100% | `noc_row-fifth-pass`, `router-fifth-pass`, CI rehearsal at 6dda1e4 (signoff `coverage`) |

The SRAM timing comes from the kit's abstract `fakeregfile_64x64` model, so every figure that involves it is an
estimate. The SRAM power that `signoff` counts is the kit model's own internal power, about 5.6 mW for each SRAM at
1 GHz from its clock pins, where the specification counts 1.5 mW, so every power and IR figure overstates the
SRAMs. Runs up to the fifth pass also added the 1.5 mW on top.

## Checks of the project's own

`signoff` is the sign-off. These scripts cover what it does not measure. Each prints its progress, ends in one
PASS or FAIL line, and is shown failing on a bad input in `tests/cases`. Each has a `final-` twin (`make
final-checks-skew`, `make final-scan-shift`, `make final-reset-sim` and so on) that runs the same script on the final
revision: its RTL file list (`designs/noc_row_final.json`), its databases and chain files in `build/final`, its router
views, and the netlists and parasitics of its own `signoff` runs (`build/signoff/router_final`,
`build/signoff/noc_row_final`).

| command | what it checks | bad input |
| --- | --- | --- |
| `make checks-utilization` | router cells, taps and SRAMs over the core, at most 48% | `router_over_utilized.def` |
| `make checks-slvt` | SLVT cells at most 35% of each level's cells | `router_slvt_heavy.def` |
| `make checks-channels` | gaps between adjacent routers at most 8 um | `noc_row_wide_channel.def` |
| `make checks-skew` | port registers within 10 ps of the mean arrival, adjacent router `clk` pins within 40 ps, router registers within 10 ps of the row's mean, at SS, FF and TT | `router_skewed_clock.v`, `noc_row_late_router_clock.tcl` |
| `make checks-flat-timing` | the row with its eight routers in `sta`, both modes at SS and FF, the 14 inter-router link groups, the spine, and each router port budget against the block budget plus buffer, wire and clock offset | `noc_row_slow_link.tcl` |
| `make scan-shift` | order, polarity and a shift through every chain of the router's and the row's final netlists | `tests/cases/scan_shift` |
| `make reset-sim` | no control output of the row unknown after reset, in Icarus from all X | `tests/cases/reset_sim` |
| `make allocation-stall` | the R11 case on the row testbench (expected to fail, listed in `signoff/pending`) | |

`make checks-selftest` and `make sim-selftest` run every check on its bad input and expect it to fail. The row
cases of the skew and flat-timing self-tests need the signoff runs of both levels, and count as misses until
those exist. The timing checks read the netlists and parasitics that the full `signoff` runs write under
`build/signoff`, so they run after them.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3. It reads the
ASAP7 platform of the OpenROAD flow scripts where it is installed (`$FLOW_HOME/platforms/asap7`). `make model`
also needs the Debian package `rumur`. `scripts/install_tools.sh` checks the tools and installs the Debian
packages that the project's scripts use. The rows' whole reroute in the first ECO round reached 34 GB of memory
on the tenth pass, with the other revision's reroute beside it, so give a 48 GB machine swap space before `make
signoff`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: reference model and test cases, the reset simulation of both revisions and the simulation self-tests, `signoff --only lock,design,bench,coverage,mutants` at both levels of both revisions, the router through global placement and scan stitching with its constraint, SRAM and supply checks (`flow/router/checks.tcl`, both modes) and `signoff --early` on that database, the router's detailed placement and the row through placement for the floorplan and scan check (`scripts/check_floorplan.tcl`), `signoff --early` on the row's synthesized netlist, and the final revision's router through scan stitching and its row's synthesis with `signoff --early` on each |
| `make signoff THREADS=8` | both levels of both revisions from the committed files to GDS, the full `signoff` run of each, and every check above on each revision; a step listed as `step:NAME` in a pending list counts as open |
| `make bench` | the block testbench through `signoff` |
| `make mutants` | the mutant runs of both levels |
| `make synth`, `make synth-vc6` | router synthesis, and a cell count at six virtual channels |
| `make router` | the router through scan, clock tree, routing and the ECO round to `build/router/final.gds` |
| `make router-final-report` | the routed router's timing and fork loop from its extracted parasitics, and its picture |
| `make noc_row` | the router views, the row's synthesis, floorplan, grid, placement with scan, clock trunk, routing, the two ECO rounds (repair and whole reroute, then threshold swaps on the rerouted wires) and GDS |
| `make final-source`, `make final-synth` | the sources with the final drop's patches in `build/final/src`, and the patched router's synthesis beside the base's |
| `make final-router`, `make final-noc_row` | the final revision's router to GDS with its views, and its row, by the base flow in `build/final/ws` |
| `make handoff` | the hand-off views of both levels and both revisions, written from the routed databases into `build/handoff/REVISION/LEVEL/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner and SDC of each mode, then a table of the files, failing on any that is missing or empty (`HANDOFF_REVISIONS` and `HANDOFF_LEVELS` choose a part; the final revision is built in `build/final/ws` first) |
| `make model` | the Murphi models of the link protocol, the router pipeline and the final drop's reservations (outside CI); `make model-selftest` expects the reservation model with north taken first to hang |

CI runs `.ci/run` on a clean checkout. It installs the Debian packages with `scripts/install_tools.sh` and runs
`make ci` on four flow threads (`THREADS`) and four `signoff` jobs (`SIGNOFF_JOBS`), with the function checks of
both levels of both revisions beside the flow. The final revision's checks run on `make final-source`'s patched
copy, and its flow in the final workspace (`build/final/ws`). The router's checks and its early run read the database
after scan stitching (`build/router/scan.odb`). The floorplan and scan check needs the router legalized clear of its
SRAM keep-outs and the row placed with its chains stitched, so CI also takes both levels through detailed placement.
The final row's early run reads the base router's views of its placed database, since the final router keeps the
base's pins. A rehearsal from a clean clone of 6dda1e4 with an empty `HOME` passed all 20 steps in 19.8 minutes,
at low priority beside a `make signoff` that held 14 threads, so that time is not an idle machine's.

`build/` holds every result and is not part of the repository. Stages rerun when the content of their inputs
changes, and `THREADS` (default 4) fixes the thread count so that runs repeat. The router's recorded run was made
at `THREADS=8`.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | the specification, the interface (ports, links, routing, registers, resets), the design review and the protocol models |
| `rtl/` | the router (`rtl/router`), the row logic (`rtl/top`) and the wrappers for SRAMs, clock gates and synchronizers (`rtl/lib`) |
| `models/` | the behavioural model of the SRAM macro, for simulation |
| `tb/`, `model/`, `tests/cases/` | the block testbench, the Python reference model and the cases that it writes |
| `murphi/` | the protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Yosys and OpenROAD scripts, one per stage |
| `scripts/` | CI and the project's own checks |
| `signoff/` | the `signoff` configuration, the specification's limits and the list of open items |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |
