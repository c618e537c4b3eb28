Router synthesis
================

The router is synthesized flat by ``make synth`` (Yosys, ``flow/router/synth.tcl``) on the slow LVT cells, with
DFFHQx4 kept out so that every flop maps to DFFHQN and can later be swapped for its scan equivalent. Register names
are kept by ``splitnets`` and ``rename -wire`` ahead of flop mapping. ``make synth-vc6`` synthesizes a build copy of
the same RTL with the ``VC_COUNT`` localparam set to 6, only to count cells.

Cell counts
-----------

Both counts come from one RTL revision (runs ``router-synth-vc4`` and ``router-synth-vc6``). Logic cells exclude
buffers and tie cells. The SRAMs count as 10 cells and 2293 um2 of the area.

==========  ======  =====  =======  ===========  ========
VC_COUNT    cells   flops  buffers  logic cells  area um2
==========  ======  =====  =======  ===========  ========
4           28,335  4,505  2,419    25,914       5,738.0
6           35,079  5,005  2,806    32,271       6,460.9
==========  ======  =====  =======  ===========  ========

At 4 virtual channels the router is 29% above the planned 22,000 cells, and at 6 it is 59% above, so 4 is the value
nearer the estimate. Earlier RTL revisions of the same day counted between 27,216 and 28,371 cells at 4.

Mapping script
--------------

ABC reads the kit's five Liberty files of a flavour badly when they are given separately: it finds no buffer or
inverter class and then stops in ``stime`` (``ABC failed with status B``) or on an assertion in ``&nf``. The
script therefore joins their cell groups under one header in ``build/router/synth/cells_slow.lib``.

Three ABC scripts were compared on one RTL snapshot by static timing of the unplaced netlist at the slow corner,
with the functional constraints and no wire load.

====================================================  ======  ===========
script                                                cells   worst slack
====================================================  ======  ===========
``strash; dch; map -B 0.9`` with sizing (kept)        27,216  245.9 ps
Yosys default for Liberty with ``-D 1000`` (``&nf``)  24,149  94.5 ps
``&dch; &nf`` with ``&syn2`` and ``&if`` rounds       26,853  222.3 ps
====================================================  ======  ===========

The first script is kept. No adder map is used, because the router has only small counters. Placed timing, not
this estimate, is the measure used after placement (see the placement record).

Not yet checked
---------------

The netlist has not been compared with the RTL (``signoff`` equiv and rtl run on the final netlist only), and the
scan flop swap is not in the flow yet.

Allocation order
----------------

The second shared order for VC allocation (review finding R10) added 386 cells at 4 virtual channels (runs
``router-synth-vc4-allocation-order``, 28,721 cells, and ``router-synth-vc6-allocation-order``, 35,542 cells).
``VC_COUNT`` stays at 4, the value nearer the planned 22,000 cells. The router is 31% above that estimate, and the
largest single item is the per-entry route and tail storage beside the SRAMs (1,920 flops).
