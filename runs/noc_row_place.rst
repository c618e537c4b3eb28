Row block placement
===================

The first placements of ``noc_row`` put the eight routers in one row on their abstract views and placed the
row logic around them, at 1.0 GHz with the functional SDC at the slow corner. The runs below decided the
floorplan and the flow settings. All figures are from placement parasitics with ideal clocks, and the router
is represented by views written from its placed database before its clock tree (so they are estimates).

Router views before the router's tree
-------------------------------------

The first views of the placed router made every router output look 146 ps early at the top::

    0.00    0.00 ^ gen_router[3].u_router/clk (router)
  -137.27 -137.27 ^ gen_router[3].u_router/east_out_flit[19] (router)
                 1075.76   slack (MET)

``write_timing_model`` propagates the clock even when it is ideal, so the untreed router got the delay of its
unbuffered gated clock nets as its largest insertion (``max_clock_tree_path`` 315.7 ps), and a top with ideal
clocks subtracts that insertion from every output arc. The arcs themselves were timed with an ideal clock, so
``flow/router/abstract.tcl`` now sets the insertion of an untreed router to zero. The router-to-router links then
read 753 ps of slack eastbound and 764 ps westbound, from clock-to-output arcs of 150 to 190 ps. Once the router
has its tree, its views carry the real insertion.

Spine stages
------------

Fencing each router's spine stages into a region of the spine failed twice. With the region as wide as the
router pitch, detailed placement could not legalize 509 south port buffers and tie cells outside it
(``DPL-0036``); with regions just under the spine pins, global placement diverged (``GPL-0307``). The stages
that face each router (its configuration stage and clock gate, its first event stage and its reset driver, 43
cells) are now placed and fixed by the floorplan in the spine rows under that router's spine pins, and the placer
builds the rest of each pipeline between them and the row logic.

Test controls
-------------

With ``test_mode`` and ``scan_en`` held by case analysis, ``repair_design`` left their nets unbuffered, and the
report showed slews up to 29.8 ns at the clock gates' ``SE`` pins along the row. The placement now releases the
case analysis for each ``repair_design`` and holds it again for timing repair, so that no scan-mode path is
repaired at 1 GHz.

Top region
----------

At 30.24 um the top region held only 972 um2 of cells, and the placer filled the channels next to routers 0 and 1
with counters (497 um2 in the channels). Fencing the row logic into the top region made global placement diverge
(overflow 0.99 after 5,500 iterations). The floorplan now sizes the top region from the synthesized row logic
(2,085 um2) at 40% over the strip height, which gives 41.9 um, and the placement closes the channels with hard
blockages during global placement only.

The same run timed ``row_id`` with the 450 ps west edge budget and no bound. It reached router 7 about 800 ps
after the port, and repair stopped at -475.6 ps with 2,540 failing endpoints (the strap and the counters' read
path, pulled apart by the spine blockage of that attempt). ``row_id`` now keeps the budget and its hold check
and is bounded to five ``clk`` periods, because it must be stable while ``rst_n`` is high and the routers leave
reset at least ten cycles after ``rst_n`` rises.

Result
------

=====================================  ===================  ===================
figure                                 channels filled      top region 41.9 um
=====================================  ===================  ===================
strip (um)                             1015.6 x 124.7       1034.2 x 125.6
setup WNS, func, slow (ps)             +16.9                +131.2
setup TNS (ps)                         0                    0
worst path                             reset to counters    counter increment
cells (no taps)                        23,095               22,642
cell area (um2)                        2,862                2,811
cell area in the channels (um2)        497                  0.7
row logic in the top region (um2)      972                  1,900
=====================================  ===================  ===================

The worst path of the final run is a counter increment (``u_register_file.count[1375]``, 131.2 ps). The same flow
on the next netlist of the row logic (after changes to the RTL) read +183.8 ps, again at a counter
(``u_register_file.count[2111]``), with 22,599 cells of 2,809 um2. Router links
read 753 ps (eastbound) and 764 ps (westbound), top-to-router paths at least 365 ps (``rst_n`` of router 7),
and the ports at least 205.6 ps (south outputs). The func figures come from ``build/noc_row/reports/place_timing.rpt``, written by
``flow/noc_row/report.tcl``. A separate session with ``constraints/noc_row_scan.sdc`` on the same database, outside
``make``, read +1803.5 ps in scan mode.

Not checked here: hold (the clocks are ideal until the tree is built), routing and congestion, the static
drop of the grid, and timing with the router's final views.

Views of the router with the allocation order
---------------------------------------------

Run ``noc_row-place-allocation-order`` placed the row again on views written from the router with the second
shared order (run ``router-place-allocation-order``). Setup slack at SS is +186.1 ps (a counter increment), the
router-to-router links read +741.1 ps eastbound and +732.1 ps westbound, and the row logic holds 1,876.5 um2 of
cells in the top region and 591.0 um2 in the spine. The worst paths are in ``noc_row_place_paths.txt``.
