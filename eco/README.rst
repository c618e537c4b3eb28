Final RTL drop
==============

The final drop adds multicast anti-starvation to the router as a patch on the frozen RTL, which stays as it is so
that ``make`` still rebuilds the base. Each input VC counts the cycles that its multicast head waits for
allocation, and a head whose count reaches the threshold in ``cfg[23:16]`` is starving. The oldest starving head
of each class takes a reservation, which holds the head's outputs one at a time in the order of the specification
(Final RTL drop, Reservation rule) and refuses them to other heads of its class until the head is allocated on all
of them. The patch adds the module ``reservation``, the threshold register and the wait counters, and changes only
the VC allocation requests of the input ports. It adds no pin at either level.

Building
--------

``eco/rtl.patch`` is generated, so do not edit it by hand. ``make final-source`` copies ``rtl/``, ``tb/``,
``models/`` and ``designs/`` to ``build/final/src/`` and applies ``eco/rtl.patch``, and ``eco/tb.patch`` when it
exists, with ``patch -p1`` and no fuzz. ``make final-synth`` synthesizes the patched router with the base flow and
settings into ``build/final/router/synth/`` and prints its cell count and area beside the base's.

The final revision is laid out by the base Makefile and flow scripts, unchanged, in a workspace
``build/final/ws/`` whose ``rtl/``, ``tb/``, ``models/`` and ``designs/`` are the patched copies and whose
``build/`` is ``build/final``. ``make final-router`` builds the router to GDS with its views, and ``make
final-noc_row`` the row on them. The floorplan script places the pins, the SRAMs and the grid by the same rules as
in the base, so the outline, the pins and the SRAM placement stay as at RTL freeze, and the ``[frozen]`` table of
each final configuration checks them against the base database. The final
revision is signed off with ``signoff/router_final.toml`` and ``signoff/noc_row_final.toml``, which read the patched
sources through ``designs/router_final.json`` and ``designs/noc_row_final.json``.

To change the drop, run ``make final-work`` once for an editable copy of the patched RTL in
``build/final/work/rtl/``, edit it there, and run ``make final-patch`` to write ``eco/rtl.patch`` again from its
differences to ``rtl/``.
