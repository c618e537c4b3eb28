Integration
===========

The chip holds eight copies of ``noc_row``, one in the channel under each tile row. The copy under tile row ``r`` has its ``row_id[2:0]`` pins tied to ``r``, with row 0 the northernmost, and its router ``k`` serves tile (``k``, ``r``) through the ``local<k>`` ports. All eight copies are the same layout, so everything on this page holds for each of them. A figure names the run that made it (run table and records in ``runs/``) or the document it comes from. Figures that involve the SRAMs rest on the kit's abstract model and are estimates (see SRAM model). The base revision is not signed off, and its open items are listed at the end of this page.

Outline
-------

The block is a strip 1091.664 um wide and 132.570 um tall (144,722 um2), frozen at RTL freeze. The core is the die less one 0.27 um row at the north and south edges, 1091.664 x 132.030 um. The block has no supply ring.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - region
     - x (um)
     - y (um)
     - contents
   * - top region
     - 0 to 44.064
     - full height
     - the row logic: APB slave, register bridge, register file with its 80 counters, reset synchronizers
   * - router ``k`` (``gen_router[k].u_router``)
     - 44.064 + 131.328 ``k``, 123.876 wide
     - 6.480 to 130.410
     - one router partition, placed R0, with ``coord_x`` tied to ``k``
   * - channels
     - 7.452 wide, between routers
     - 6.480 to 130.410
     - the links from router ``k``'s east edge to router ``k`` + 1's west edge
   * - spine
     - under the routers
     - 0 to 6.480
     - clock trunk, configuration, event and reset pipelines, test control buffers
   * - north band
     - over the routers
     - 130.410 to 132.570
     - port buffers of the ``local`` and ``north`` ports
   * - east band
     - 1087.236 to 1091.664
     - full height
     - port buffers of the east end port

Router ``k`` is column ``k``, west to east. The router outline is 123.876 x 123.930 um, and the routers sit on a 131.328 um pitch from x = 44.064 um at y = 6.480 um. The channel width of 7.452 um was measured on ``noc_row-fifth-pass`` (``make checks-channels``). Cells keep a halo of 1.08 um east and west and 0.54 um north and south of each router.

The routers route signals on M1 to M6. The block routes signals on M1 to M7 and builds its supply grid on M7, M8 and M9 over its whole area. Keep chip wiring off the block. It connects only at the signal pins on the die edge and at the M9 supply straps.

Pins
----

Every signal pin is a shape 0.240 um deep on the die edge, on M5 along the north and south edges (0.024 um wide) and on M4 along the west and east edges (0.024 um tall). The floorplan places each link pin in line with the router pin that it feeds, so the north and south pins of router ``k`` repeat every 131.328 um, and the west and east end ports sit at the heights of router 0's west pins and router 7's east pins.

The positions below are pin centres, x from the west edge and y from the south edge. They were read with OpenROAD from the floorplan database of a build of this revision (``build/noc_row/floorplan.odb``). That build had no routed row database, but no later stage moves a pin, and the final revision's sign-off configuration checks pins, pin order and outline against the base database. The router's pins were read the same way from its routed database (``build/router/final.odb``). They agree with the specification (Floorplan, Router pins): 544 pins on the north edge and 324 on the south edge on M5, and 280 on each of the west and east edges on M4.

=====  ======  ======
edge   pins    layer
=====  ======  ======
north  4,352   M5
south  2,176   M5
west   378     M4
east   272     M4
=====  ======  ======

A link group runs in the order ``valid``, ``head``, ``tail``, ``vc[0]``, ``vc[1]``, ``flit[0]`` to ``flit[127]``, followed by its credit return in the order ``credit_vc[0]``, ``credit_vc[1]``, ``credit_valid``. It runs west to east along the north and south edges and south to north along the west and east edges. Every other bus also has bit 0 at its west or south end. In the tables, "data" stands for the 133 pins from ``valid`` to ``flit[127]`` and "credit" for the 3 pins of the credit return.

North edge, for router ``k`` (add 131.328 ``k`` to each x):

=============================  =========  =====  ===========  ===========
pins                           direction  count  x from (um)  x to (um)
=============================  =========  =====  ===========  ===========
``local<k>_out`` data          output     133    49.116       74.364
``local<k>_out`` credit        input      3      74.556       74.940
``local<k>_in`` data           input      133    76.380       101.628
``local<k>_in`` credit         output     3      101.820      102.204
``north<k>_in`` data           input      133    109.836      135.084
``north<k>_in`` credit         output     3      135.276      135.660
``north<k>_out`` data          output     133    137.052      162.300
``north<k>_out`` credit        input      3      162.492      162.876
=============================  =========  =====  ===========  ===========

South edge, for router ``k`` (add 131.328 ``k`` to each x):

=============================  =========  =====  ===========  ===========
pins                           direction  count  x from (um)  x to (um)
=============================  =========  =====  ===========  ===========
``south<k>_out`` data          output     133    109.836      135.084
``south<k>_out`` credit        input      3      135.276      135.660
``south<k>_in`` data           input      133    137.052      162.300
``south<k>_in`` credit         output     3      162.492      162.876
=============================  =========  =====  ===========  ===========

The south link of router ``k`` lies at the x of its north link. The ``south<k>_out`` pins of row ``r`` therefore face the ``north<k>_in`` pins of row ``r`` + 1 straight across the tile row between them, and ``south<k>_in`` faces ``north<k>_out``, so the mesh wires run north and south without a jog.

West edge:

=============================================  =========  =====  ===========  ===========
pins                                           direction  count  y from (um)  y to (um)
=============================================  =========  =====  ===========  ===========
``clk``                                        input      1      2.172        2.172
``rst_n``                                      input      1      4.476        4.476
``row_id[2:0]``                                input      3      6.780        11.340
``scan_en``                                    input      1      13.644       13.644
``test_mode``                                  input      1      15.948       15.948
``scan_in[7:4]``                               input      4      18.252       25.164
``scan_out[7:4]``                              output     4      27.468       34.380
``scan_in[3:0]``                               input      4      36.540       38.412
``scan_out[3:0]``                              output     4      38.988       40.860
``west_in`` data                               input      133    43.740       70.236
``west_in`` credit                             output     3      70.428       70.812
``west_out`` data                              output     133    71.004       97.500
``west_out`` credit                            input      3      97.692       98.076
``pclk``                                       input      1      99.276       99.276
``presetn``                                    input      1      99.660       99.660
``apb_psel``, ``apb_penable``, ``apb_pwrite``  input      3      100.044      100.860
``apb_paddr[11:0]``                            input      12     101.244      105.516
``apb_pwdata[31:0]``                           input      32     105.948      118.044
``apb_prdata[31:0]``                           output     32     118.476      130.572
``apb_pready``, ``apb_pslverr``                output     2      131.004      131.388
=============================================  =========  =====  ===========  ===========

East edge:

=============================  =========  =====  ===========  ===========
pins                           direction  count  y from (um)  y to (um)
=============================  =========  =====  ===========  ===========
``east_out`` data              output     133    43.740       70.236
``east_out`` credit            input      3      70.428       70.812
``east_in`` data               input      133    71.004       97.500
``east_in`` credit             output     3      97.692       98.076
=============================  =========  =====  ===========  ===========

The supply pins are on M9 alone and are described under Power.

The Interface document gives no rule for the mesh ports that face no row, ``north<k>`` in row 0 and ``south<k>`` in row 7. Holding their ``in_valid`` and ``out_credit_valid`` inputs low is enough. By the link rules, an input link whose ``valid`` is low carries nothing, and an output link that never receives a credit never sends. A legal head is never routed there in any case.

Clocks
------

==========  ====================================  ====================================  ============================
clock       ``func``                              ``scan``                              relation
==========  ====================================  ====================================  ============================
``clk``     1.0 ns                                10 ns                                 core clock of both levels
``pclk``    10 ns                                 10 ns                                 asynchronous to ``clk``
==========  ====================================  ====================================  ============================

In ``func``, ``test_mode`` and ``scan_en`` are low. In ``scan``, ``test_mode`` is high, ``scan_en`` is free, and the tester shifts ``clk`` and ``pclk`` together and pulses only one of them in each capture cycle. The row is timed with 30 ps of setup and 8 ps of hold uncertainty and 5% of early and late derate, at SS (0.63 V, 100 C) for setup and at SS and FF for hold.

Inside the block, ``clk`` runs from its pin along a trunk of BUFx24 buffers in the spine, one every router pitch, to the middle of the row and from there as a binary tree over the eight router ``clk`` pins. The trunk's branches are routed with a rule of double spacing. The row logic's register tree hangs on the trunk beside router 0. Each router adds its own tree behind its pin.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - clock arrival (SS)
     - value
     - run
   * - router ``clk`` pins, routers 0 to 7, routed and extracted
     - 807.4, 808.9, 805.3, 804.4, 797.1, 797.3, 804.6 and 802.7 ps
     - ``noc_row-ninth-pass`` (``build/noc_row/reports/final_clock.rpt``)
   * - adjacent router ``clk`` pins, largest difference
     - 7.3 ps (routers 3 and 4), 2.7 ps at FF, 4.5 ps at TT
     - ``noc_row-ninth-pass`` (``make checks-skew``)
   * - insertion of the router's own tree, midpoint of earliest and latest register (the router view's)
     - 217.8 ps; the mean of the router's registers lies about 40 ps later
     - ``router-eighth-pass`` (its SS timing view)
   * - mean register arrival of the row, routed and extracted
     - 1,026.2 ps (722.5 ps at FF, 838.8 ps at TT)
     - ``noc_row-ninth-pass``
   * - ``clk`` and ``pclk`` insertion in the row's hand-off views (midpoint of the view's shortest and longest clock path)
     - ``clk`` 1,127.6 ps at SS, 895.4 ps at TT, 756.1 ps at FF; ``pclk`` 121.5, 91.4 and 74.6 ps (final revision: ``clk`` 1,016.4, 794.8 and 666.0 ps)
     - ``make handoff`` on the databases of 38e4f74 (second ECO round 5 ps ahead; ``runs/noc_row_route.rst``)

Every port budget of the row counts from the mean clock arrival at the row's own registers, not from its clock pin. Your chip clock tree must therefore deliver ``clk`` to the row's ``clk`` pin earlier than to the registers of the row's link partners (the tiles, the rows above and below and the edge agents) by the row's insertion, about 1.03 ns at SS on the ninth pass (its mean register arrival). Any difference between the partners' arrival and the row's mean arrival comes out of the port budgets, in setup on one side and in hold on the other. The part of the chip tree that the row and a partner do not share carries the 5% derate on both branches. Take the FF and TT figures from the delivered database and its parasitics as well. ``pclk`` is handled the same way against the APB master's registers, with a budget of 4 ns.

Power
-----

The block has one voltage domain, ``VDD`` and ``VSS``, shared by the standard cells, the routers and their SRAMs. Its grid has follow-pin rails on M1 and M2, M7 straps 0.544 um wide, and M8 and M9 straps 1.6 um wide, with one strap of each net every 10.8 um on M7, M8 and M9. Standard cell rails reach M7 through via stacks. The M7 straps cross every router and feed its M6 supply straps (23 for each net at a 5.4 um pitch, read from the routed router database).

The supply pins are the M9 straps alone: 101 for ``VDD`` and 101 for ``VSS``, each 1.6 um wide and running the full height of the block, with the first ``VSS`` strap at x = 1.6 to 3.2 um and the first ``VDD`` strap at x = 7.0 to 8.6 um (read from the grid database of the same build). Your chip feeds the block from above on M9.

The block's static IR analysis assumes the bump map that its grid stage writes. Bumps lie every 25 um along the row, ``VDD`` and ``VSS`` in turn, in two rows at y = 41.285 um and y = 91.285 um, with 16 um pads. The first is a ``VDD`` bump at x = 8.332 um and the last a ``VSS`` bump at x = 1083.332 um, 44 bumps for each rail, so each rail has a bump every 50 um as the specification asks. Under each pad, the rail's M9 straps take feed points 4 um apart. ``signoff/noc_row.power.toml`` lists the 264 ``VDD`` and 256 ``VSS`` feed points. The IR figures below hold for these positions only, so if your bump map differs, the block's grid stage and IR analysis must be run again with your positions.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - value
     - run or source
   * - static IR drop limit
     - 3% per rail, 0.75% in the router and 2.25% in the block grid
     - Specification, Power grid and IR drop
   * - row grid
     - ``VSS`` 5.11% (35.8 mV), ``VDD`` 1.71%
     - ``noc_row-fifth-pass``
   * - router grid
     - ``VDD`` 0.72% (5.0 mV), ``VSS`` 0.71% (5.0 mV)
     - ``router-seventh-pass``
   * - row power, workload activity
     - 706.6 mW
     - ``noc_row-fifth-pass`` (recorded in ``runs/signoff.csv``)
   * - router power, workload activity
     - 72.1 mW in the base, 73.0 mW in the final revision, the SRAMs counted at the kit model's 5.6 mW each
     - ``router-seventh-pass``, ``router-final-second`` (recorded in ``runs/signoff.csv``)
   * - row power, plan
     - about 0.2 W, 120 mW of it for 80 SRAMs at 1.5 mW
     - Specification, Power grid and IR drop (estimate)

The SRAM power that ``signoff`` counts is the kit model's internal power, about 5.6 mW for each SRAM at 1 GHz from its clock pins, where the specification counts 1.5 mW. Runs up to the fifth pass also added the specification's 1.5 mW on top, so each SRAM counted about 7.1 mW there. The power and IR figures above therefore overstate the SRAMs, and no run has measured the row with SRAM power at the specification's figure.

Port budgets
------------

Each budget is the part of the period that lies outside the block. The row's own path gets the rest of the period less the 30 ps uncertainty, so on a local input with 350 ps outside, the path from the pin to the row's register has 1000 - 30 - 350 = 620 ps. Every budget counts from the mean register clock arrival of its clock in the row (see Clocks) and has a minimum of 0. A partner may change an input as early as that arrival, and the row changes no output before it. The row was timed with a ``BUFx2_ASAP7_75t_L`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 38 12 22 28

   * - ports
     - mode
     - input and output budget
     - reference
   * - ``local<k>_*``
     - ``func``
     - 350 ps
     - ``clk``
   * - ``north<k>_*``, ``south<k>_*``
     - ``func``
     - 500 ps
     - ``clk``
   * - ``west_*``, ``east_*``
     - ``func``
     - 450 ps
     - ``clk``
   * - ``apb_*``
     - ``func``
     - 4 ns
     - ``pclk``
   * - ``row_id[2:0]``, ``scan_in[6:0]``
     - ``func``
     - 450 ps, and ``row_id`` bounded to 5 ns
     - ``clk``
   * - ``scan_out[6:0]``
     - ``func``
     - 250 ps (low while ``scan_en`` is low)
     - ``clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``func``
     - 4 ns
     - ``pclk``
   * - ``rst_n``
     - ``func``
     - bounded to 1 ns from the pin, no hold check
     - none
   * - ``presetn``
     - ``func``
     - bounded to 10 ns from the pin, no hold check
     - none
   * - every port
     - ``scan``
     - 4 ns
     - ``clk``, and ``pclk`` for ``apb_*``, ``presetn``, ``scan_in[7]``, ``scan_out[7]`` and ``scan_en``

The link budgets are the specification's (Floorplan, Timing budgets). ``row_id`` takes the west end port's budget and is bounded to five periods, because it must be stable while ``rst_n`` is high. ``rst_n`` and ``presetn`` enter reset synchronizers, so only their assertion is bounded.

Between two rows, both ends of a mesh link are this block. Each end leaves 500 ps of the period outside, so the two rows' own paths may take 470 ps each, and the budgets taken together leave 1000 - 30 - 470 - 470 = 30 ps for the wire and repeaters across the tile row, before any clock difference between the rows. The worst setup path of the routed row is a mesh input that uses nearly all of its share (+7.2 ps at SS at ``gen_router[4].u_router/south_in_valid``, ``noc_row-fifth-pass``). Time the mesh links between rows flat, on both rows' netlists and parasitics, and not from the budgets. No run of this project has timed two rows together.

Resets
------

``rst_n`` and ``presetn`` reset their own domains only, and both are asserted asynchronously. The outcome of each reset at the pins is given in the Interface document (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - value
   * - ``rst_n`` low time
     - at least 16 ``clk`` cycles, with ``clk`` running
   * - release inside the row
     - two synchronizer stages and a spine of eight stages, so all eight routers leave reset in the same cycle, ten ``clk`` edges after ``rst_n`` rises
   * - link partners
     - every partner must enter and leave reset no more than 12 cycles apart from the port that receives from it
   * - overlap of partners' resets
     - with 16 cycles low and at most 12 cycles apart, the two resets of a link overlap by at least 4 cycles
   * - start-up credits
     - each input port's first start-up credit is on ``credit_valid`` 27 cycles after the cycle in which ``rst_n`` rises (Interface, Credits), and senders reset their credit counters to zero
   * - ``presetn`` low time
     - at least two ``pclk`` cycles, with ``pclk`` running
   * - APB after a core reset
     - a transfer whose setup phase starts within six ``pclk`` cycles after ``rst_n`` rises may end with ``apb_pslverr``
   * - ``row_id[2:0]``
     - a strap, stable while ``rst_n`` is high
   * - ``test_mode``
     - low in functional operation. High bypasses the reset synchronizers and the spine, so ``rst_n`` and ``presetn`` act directly, and then a transfer whose setup phase starts two or more ``pclk`` cycles after ``rst_n`` rises ends normally

The simplest way to meet the partner rules is the one the Interface document names: every link partner of every row takes the same chip reset. Count the row's ten cycles of release when you check a partner with its own synchronizer, because the 12 cycles are measured against the routers' release, not against the ``rst_n`` pin. A flit that is on a link while either end is in reset is lost.

Scan
----

The block has eight chains, all with their ``scan_in`` and ``scan_out`` pins on the west edge. Chains 0 to 3 pass through the routers. Chain ``c`` enters router 0 on router chain ``c``, runs east through all eight routers, turns at router 7 into router chain ``c`` + 4 and returns west to leave router 0. Chains 4 to 7 hold the row logic.

.. list-table::
   :header-rows: 1
   :widths: 12 12 48 28

   * - chain
     - clock
     - contents
     - length
   * - 0 to 3
     - ``clk``
     - 16 router chains, eight eastbound and eight westbound
     - 568 or 569 flops in each router chain
   * - 4, 5
     - ``clk``
     - western part of the top region
     - 1,183 to 1,185 flops (chains 4 to 6)
   * - 6
     - ``clk``
     - eastern part of the top region, then the spine stages east along the row and back
     - see chains 4 and 5
   * - 7
     - ``pclk``
     - the APB side
     - 84 flops

The lengths are those of ``make scan-shift`` on both final netlists of the fifth pass, which shifted every chain and passed. The router chains are ordered by location in bands across the router, and the row chains in columns 4 um wide.

Every router chain and every row chain ends in a lockup latch that is open while its clock is low, so the next segment, on another branch of the tree, takes the bit half a cycle after the last flop launched it. Each chain then reaches its ``scan_out`` pin through an AND with ``scan_en``, so ``scan_out`` is low while ``scan_en`` is low. The scan flops drive only their inverted output, so every flop inverts the bit that it shifts. The build writes the order and polarity of each chain to ``build/noc_row/scan_chains.txt`` and ``build/router/scan_chains.txt``. Take both from those files when you generate patterns. No chain ends on the first stage of a synchronizer, and no chain crosses between ``clk`` and ``pclk``.

Shift runs at 100 MHz on both clocks together, with ``test_mode`` high. Each capture cycle pulses ``clk`` or ``pclk``, never both, because paths between them are not timed for capture.

Configuration register
----------------------

``CFG`` at APB address 0x000 is the router configuration register. Its value is broadcast to all eight routers, router 0 first and each at most 12 cycles after the write ends. It resets to 0x0000001F with ``rst_n`` and reads back as written, reserved fields included.

=======  ===============  =====  ===================================================================
bits     name             reset  function
=======  ===============  =====  ===================================================================
4:0      ``out_enable``   all 1  output ``p`` of every router may send only while bit ``p`` is set
15:5     reserved         0      unread
23:16    ``threshold``    0      unread in the base. In the final revision, the cycles that a
                                 multicast head may wait before it starves, 0 for off
31:24    reserved         0      unread
=======  ===============  =====  ===================================================================

The ports are numbered 0 ``local``, 1 ``north``, 2 ``south``, 3 ``west`` and 4 ``east``. An output whose enable is cleared sends nothing, also in the middle of a packet, and resumes where it stopped when the bit is set again.

With the final revision, software must follow one rule for ``cfg[4:0]``. Write ``threshold`` to 0 in the write that clears an output enable, or in an earlier one, and write it again once the enable is set. Otherwise a reservation that waits for the disabled output keeps refusing the outputs that it holds to every other head of its class for as long as the output stays disabled. With ``threshold`` at 0 the final router behaves cycle for cycle as the base. The reservation rules are in the specification (Final RTL drop, Reservation rule).

SRAM model
----------

Each router holds 10 ``fakeregfile_64x64`` two-port SRAMs, 80 in the row. The kit gives this macro as an abstract model only, and several results rest on it.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - aspect
     - what the kit gives
     - what follows for the row
   * - timing
     - one typical Liberty view, with no slow or fast view
     - The router constraints derate its arcs by 10% instead of 5% at every corner. Every timing figure through an SRAM is an estimate, such as read data valid 218 ps after ``rclk`` at SS (Specification, Virtual channels and buffers).
   * - layout
     - a LEF abstract with its M4 pins on one side edge, and no GDS
     - The stream leaves the cell empty, so the row's GDS holds 80 empty SRAM cells. Your DRC and LVS of the block cannot see inside them.
   * - power
     - internal power of about 5.6 mW for each SRAM at 1 GHz
     - Every power and IR figure overstates the SRAMs against the specification's 1.5 mW (see Power).
   * - function
     - a Verilog model with a single-port interface that does not match the macro's two-port pins
     - Simulation uses the project's own behavioural model of the macro (``models/fakeregfile_64x64.sv``).

Revisions
---------

Two revisions of the block exist, with the same outline, pins and SRAM count.

The base is the revision frozen at RTL freeze. Its router signs off (``router-tenth-pass``, SIGNOFF PASS in
``make signoff``; the eighth pass's also passed ``signoff run --release``), and its row does not yet. The seventh pass rebuilt both levels:
the router with its logic mapped for area (44.84% utilization) and its SRAM clock buffers moved off the rail ends,
and the row with a new clock trunk that the ECO round trims on the extracted clock, the router abstract's supply
straps in pieces, and no cells in the rows along the north and south edges. The eighth pass gave the trunk a
spacing-only rule and took the rail stacks out of the spine's entrance, and its rows routed with 4 and 0
violations. The ninth pass added a second ECO round that balances the router clocks and mends hold by threshold
swaps on the rerouted wires (``runs/noc_row_route.rst``): its base row (``noc_row-ninth-pass``) passes 28 checks,
``drc``, ``lvs``, ``routing``, ``ir`` and ``electrical`` among them, and misses hold by 2.6 ps at FF on 7 row inputs
into router 6. The fifth pass (``noc_row-fifth-pass``) is the
last row whose whole ``signoff`` run is recorded with functional setup and hold met at every corner and ``drc`` and
``lvs`` passing; its database is no longer on the build machine, and the row figures on this page that name it come
from it. Take views of a row only from a
build whose ``signoff`` run is recorded in ``runs/noc_row_route.rst``.

The final revision adds the final drop, multicast anti-starvation, to the router as a patch on the frozen RTL. It
adds no pin at either level, and its threshold is the field ``cfg[23:16]``. Its sign-off configurations hold the
pins, pin order and outline of both levels to the base databases. Its router signs off (``router-final-fourth``,
tenth pass, SIGNOFF PASS, 47.00% utilization, setup +109.5 ps at SS, hold +0.9 ps at FF, fork loop +126.1 ps), with
its pins, pin order and outline unchanged against the base. Its row (``noc_row-final-fourth``, tenth pass) does not
sign off: it misses setup by 205.5 ps at SS on 11 endpoints and scan-mode output setup by 122.6 ps, and breaks the
slew limit on 20 pins and the capacitance limit on 3, behind row logic nets that the first ECO round's whole reroute
lengthened. Its hold is met, and its scan shift and reset simulation pass. The ninth pass's final row
(``noc_row-final-third``) passed setup (+34.4 ps) and missed only the slew limit on 58 ``SE`` pins.

Open items
----------

Each row of ``signoff/pending`` is one open item. The list below summarizes them as they stand after the tenth
pass, whose ``make signoff`` ran every group on the final revision's row; the base row's figures are the ninth
pass's.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - item
     - miss
     - run
   * - ``target:router_fork_loop``
     - fork loop setup slack +142.6 ps at SS against the 150 ps reserve for the final drop (+126.1 ps with the drop, which meets timing)
     - ``router-tenth-pass``, ``router-final-fourth``
   * - ``step:checks-skew``, ``step:final-checks-skew``
     - adjacent router ``clk`` pins within 7.3 ps and 16.6 ps (pass); router port registers up to 23.4 and 24.1 ps from the router's mean, and the routers' mean registers +28.1 to +39.9 ps (base) and +6.3 to +23.0 ps (final) from the row's mean at SS, against 10 ps (the row is balanced on the router view's clock insertion)
     - ``noc_row-ninth-pass``, ``noc_row-final-fourth``
   * - ``step:allocation-stall``
     - the multicast head from ``local3`` leaves 2,320 cycles after the 20-cycle bound in the base (design review finding R11); the final drop bounds it
     - ``make allocation-stall``
   * - ``noc_row:slack:*``
     - hold -1.9 ps at FF on 4 row inputs into router 4, func and scan; setup met (+9.4 ps)
     - ``noc_row-ninth-pass-b``
   * - ``step:checks-flat-timing``, ``step:final-checks-flat-timing``
     - all 14 link groups and the spine meet setup and hold at SS and FF in both revisions; all paths together miss setup by 22.1 ps (base) and 205.5 ps (final) and hold by up to 28.7 and 40.2 ps (FF); the inbound port budgets are not covered
     - ``noc_row-ninth-pass``, ``noc_row-final-fourth``
   * - ``noc_row_final:slack:*``, ``noc_row_final:electrical:*``
     - the final revision's row: setup -205.5 ps at SS on 11 endpoints, scan output setup -122.6 ps, 20 slew and 3 capacitance pins, behind nets lengthened by the first ECO round's whole reroute
     - ``noc_row-final-fourth``
