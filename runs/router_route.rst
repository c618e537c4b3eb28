Router first pass to GDS
========================

``make router THREADS=8`` takes the router from synthesis through scan, clock tree, routing and the ECO round to
``build/router/final.gds``. The run is ``router-first-pass``. Its figures come from the full ``signoff`` run on
that database (``signoff run signoff/router.toml --record``) unless a row names ``make router-final-report``,
which reads the flow's own extracted parasitics.

.. image:: router_final.png

Result
------

=========================================  =============================================
figure                                     value
=========================================  =============================================
die / core                                 123.876 x 123.930 um / 121.716 x 121.770 um
utilization (cells, taps, SRAMs)           46.05%
placed cells                               33,462 (1.8% SLVT)
setup WNS, func (SS / TT / FF)             +11.8 / +144.1 / +168.1 ps
hold WNS, func (SS / TT / FF)              +9.8 / +8.0 / +0.6 ps
setup WNS, scan (SS)                       +731.1 ps
fork loop (SS, ``make router-final-report``)  +116.3 ps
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
-------------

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
------------------

* Port registers sit up to 25.5 ps from the mean clock arrival (``make checks-skew``), against the 10 ps that the
  specification asks. ``signoff``'s own limit (5% or 30 ps) passes.
* The ECO stage found nothing to mend in this run, so its repair branch has not run yet.
* The kit has no antenna rules, so antenna repair has nothing to work on.
