Heliodor-NOC row
================

Heliodor-NOC is one network row of a 64-tile inference processor: eight tree-multicast mesh routers and their row logic, in ASAP7 at 1.0 GHz.

=======================  =====================================================================
document                 contents
=======================  =====================================================================
Interface                ports, links, routing, registers and resets, as seen from the pins
Specification            structure, pipeline, deadlock argument, clocking, floorplan, budgets
Design review            findings against the architecture, their fixes and covering runs
Integration              placing the row on the chip: outline, pins, clocks, power, budgets, resets, scan, open items
Protocol models          the Murphi models of the link protocol and the router pipeline, and their results
=======================  =====================================================================
