Router placement
================

``make router`` takes the router from synthesis through floorplan, power grid, timing-driven global placement,
repair and detailed placement, and reports timing at the slow corner from placement parasitics (the kit's layer
RC, clock wires estimated on M5). Constraints are ``constraints/router_func.sdc`` with 30 ps of setup uncertainty and
5% derates. Clocks are ideal, so the hold figures below are at the fast corner before any clock tree or hold repair.

.. image:: router_place.png

Result
------

Run ``router-place``:

=================================  ====================
figure                             value
=================================  ====================
die                                116.856 x 116.910 um
core                               114.696 x 114.750 um
utilization (cells, taps, SRAMs)   45.0%
placed cells                       28,943 (0.4% SLVT)
setup WNS / TNS (slow)             +151.5 ps / 0 ps
fork loop slack (slow)             +152.3 ps
hold WNS (fast, ideal clock)       -14.8 ps
global route usage / overflow      27.1% / 0
=================================  ====================

The fork loop is reported from the switch-allocation state (input VC queues and offers, the shared priority order,
output credits) to every register that the fork updates. Its worst path runs from the registered credit return
``u_output_north.credit_vc[0]`` through 21 cells to ``u_input_east.switch_request[4]`` (arrival 798.9 ps against
951.2 ps required). Every hold miss is on an SRAM write-data pin (``wdata_in``), whose 50 ps hold check needs the
hold buffers that the clock tree stage adds.

Cause and fix
-------------

The first placement (``router-place-first``) removed the synthesis buffers and repaired only slew and capacitance.
Its fork loop kept 32 ps. The path showed the cost: ``moved`` and the mux selects behind it were driven by x1
gates into 10 or 11 loads, with slews of 145 to 155 ps (for example ``_29063_/Y (NAND2x1)`` 91 ps, ``_38325_/Y
(INVx1)`` 75 ps). The RTL changed between these runs as well (the next VC state is now precomputed for both
outcomes of the fork), so the rows below span RTL revisions.

Keeping the synthesis buffers gave a little, and timing repair on the placed cells gave the rest. Repair to a
margin of 150 ps, the fork loop's reserve, stopped 6 ps short with LVT alone. With SLVT offered to repair it
reached the margin in repair, but detailed placement afterwards cost 3 to 6 ps. Repair now runs on the legalized
placement and is followed by an incremental legalization.

==================================  ===========  =========  ======
run                                 setup WNS    fork loop  cells
==================================  ===========  =========  ======
router-place-first                  +20.0 ps     +32.0 ps   27,962
router-place-keep-buffers           +41.7 ps     +53.1 ps   28,030
router-place-repair-50              +47.4 ps     +56.7 ps   27,968
router-place-repair-150-lvt         +143.2 ps    +144.0 ps  28,161
router-place-repair-150-slvt        +144.0 ps    +147.1 ps  28,707
router-place-repair-after-legalize  +150.4 ps    +151.9 ps  28,879
router-place                        +151.5 ps    +152.3 ps  28,943
==================================  ===========  =========  ======

The reserve therefore rests on sizing and SLVT at placement, measured with estimated wires and ideal clocks. The
clock tree and routed parasitics will take part of it, and the routed figure is the one that counts.

Congestion
----------

The global route of run ``router-place`` (M2 to M6, 0.25 adjustment) overflows nowhere:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              307843        123849           40.23%             0 /  0 /  0
   M3              388956        170251           43.77%             0 /  0 /  0
   M4              300885         55598           18.48%             0 /  0 /  0
   M5              313476         36542           11.66%             0 /  0 /  0
   M6              221228         29143           13.17%             0 /  0 /  0
   Total          1532388        415383           27.11%             0 /  0 /  0

The middle
of the core is held at 50% density during global placement, which leaves the crossbar region visibly thinner in the
picture.

Not yet checked
---------------

Hold, clock skew, routed timing and the static IR drop (0.75% budget inside the router) are not measured at this
stage. The scan enable net is buffered by repair with the test controls released, but no scan chain exists yet.

Allocation order
----------------

With the allocation order in the RTL (run ``router-place-allocation-order``) the router placed at +152.2 ps of
setup slack with +152.4 ps on the fork loop, 45.2% utilization and 29,392 placed cells (0.8% SLVT). The core grew
from 114.696 to 114.858 um on a side, because the floorplan sizes it from the synthesized area.
