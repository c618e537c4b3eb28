# Heliodor-NOC row

Heliodor-NOC is one network row of a 64-tile inference processor. The block `noc_row` holds eight tree-multicast
mesh routers in a row and the shared row logic at its west end, in ASAP7 at 1.0 GHz. A packet carries a 64-bit
destination bitmap, and each router splits it by XY quadrant into up to five replicas that leave in the same
cycle. The router is one partition (`router`, 10 two-port SRAMs), hardened once and placed eight times. The row
logic holds the APB3 register interface on its own clock, the configuration broadcast and 80 event counters.

![Placed row](runs/noc_row_place.png)

The design is **not signed off**. Both levels are placed at 1.0 GHz, and the RTL passes the block testbench at
both levels, with 29 of 30 mutants caught in each level's draw (`runs/function.rst`). The Murphi models of the
link protocol and the router pipeline find no error (`doc/models.rst`). The clock trees, scan stitching, routing,
GDS and the full `signoff` run come next. Until that run, the checks that `make ci` runs are the only ones applied,
and no open item is listed in `signoff/pending` yet.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock `clk` | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | router setup WNS +152.2 ps at placement | `router-place-allocation-order` in `runs/runs.csv` |
| | | row setup WNS +186.1 ps at placement | `noc_row-place-allocation-order` |
| fork loop reserve (base) | at least 150 ps of setup slack | +152.4 ps at placement | `router-place-allocation-order` |
| hold | 8 ps uncertainty, also at FF | router -14.1 ps at FF with ideal clocks, before hold repair (SRAM write-data pins) | `router-place-allocation-order` |
| port throughput | at least 99% on every output | 100% (both classes, each class alone 100%) | bench `+test=workload`, `+test=one_class` |
| head-flit hop latency | at most 6 cycles | 5 cycles | bench `+test=latency` |
| router utilization | about 44% in the base, at most 48% with the final drop | 45.2% at placement, before scan and clock tree | `router-place-allocation-order` |
| router cells | planned 22,000 | 28,721 synthesized (`VC_COUNT` = 4) | `router-synth-vc4-allocation-order` |
| row logic cells | planned 13,000 | 17,869 synthesized, about 14,300 without synthesis buffers | `noc_row-place-resynth` |
| channels between routers | at most 8 um | 7.56 um | `noc_row-place-allocation-order` |
| SLVT share | at most 35% of cells | 0.8% in the router | `router-place-allocation-order` |
| static IR drop | 0.75% router, 2.25% block grid | not measured yet | |
| scan | 8 chains per router, 4 at the top | ports in the RTL, chains not stitched yet | |

Figures at placement use placement parasitics and ideal clocks, and the row is timed on router views written from
the placed router before its clock tree, so they are estimates. The SRAM timing comes from the kit's abstract
`fakeregfile_64x64` model, so every figure that involves it is an estimate too.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3. It reads the
ASAP7 platform of the OpenROAD flow scripts where it is installed (`$FLOW_HOME/platforms/asap7`). `make model`
also needs the Debian package `rumur`. `scripts/install_tools.sh` checks the tools and installs the Debian
packages that the project's scripts use.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: reference model and test cases, `signoff --only lock,design,bench,mutants` at both levels, the router through placement with its checks, the row through its power grid, `signoff --early` at both levels and the floorplan check |
| `make bench` | the block testbench through `signoff` |
| `make mutants` | the mutant runs of both levels |
| `make synth`, `make synth-vc6` | router synthesis, and a cell count at six virtual channels |
| `make router` | the router through placement and its timing report |
| `make noc_row` | the router views, the row's synthesis, floorplan, grid and placement |
| `make model` | the Murphi models of the link protocol and the router pipeline (outside CI) |

`build/` holds every result and is not part of the repository. Stages rerun when the content of their inputs
changes, and `THREADS` (default 4) fixes the thread count so that runs repeat.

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
