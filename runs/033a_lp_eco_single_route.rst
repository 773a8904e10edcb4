Run 033a: the low-power ECO in a single detailed route
======================================================

In run 032 the low-power ECO failed sign-off's ``goals`` with 418 nets
rerouted against 400. The ECO's own count was 195. This run finds which nets
make up the difference and takes the second detailed route out of the ECO.

Cause
-----

Sign-off counts a net as rerouted when it is new or when its wiring in the
DEF differs from the start's. We compared the NETS sections of the two DEFs
net by net and got the same 418:

================================== =====
nets                               count
================================== =====
new (one for each added cell)      207
existing, pins changed             76
existing, same pins, wires moved   135
================================== =====

The ECO's list missed 88 of the new nets. Those are the outputs of the repair
buffers. The stage recorded their pins only after repair had made them, so
its check for unchanged pins dropped them again. They were routed anyway,
because they had no wire.

The 135 moved neighbours come from the two detailed routes. With a DEF
written after each step, the first route moved 81 unchanged nets. Repair then
added 91 buffers on the 63 changed nets that broke a slew or capacitance limit
on the extracted wires, and the second route moved 54 more:

::

    ECO: limit misses after the first route: 63, 63 of them on changed nets
    ECO: repair added 91 buffers and resized 3 cells; overflow after its incremental global route: 1 gcell edges

Most moves are small detours. In this run 61 of the 102 moved neighbours
change within 3 um of an added cell, where the new pins take tracks, and 36
change beside a changed net's new wire.

Fix
---

The changed nets are now judged on their global routes (``estimate_parasitics
-global_routing``) and repaired before the one detailed route. After the route
the stage extracts the wires and checks the limits again. A second repair and
route runs only if a changed net still misses. Every net on a repair buffer
or a resized cell is now counted as changed.

::

    ECO: limit misses on the global routes: 61, 61 of them on changed nets
    ECO: repair added 92 buffers and resized 3 cells; overflow after its incremental global route: 1 gcell edges
    ECO: limit misses after the route: 0, 0 of them on changed nets
    ECO: nets rerouted 284, antenna violations left 0, limit misses 0 (0 on changed nets), overflow 1 gcell edges

The count is now 208 new nets, 76 existing nets with changed pins and 102
moved neighbours. The ECO's list of 284 matches the first two rows exactly.

Before and after
----------------

=================================== ============== ==============
figure                              run 032        this run
=================================== ============== ==============
nets rerouted (sign-off, max 400)   418            386
nets in the ECO's own list          195            284
neighbours moved by the router      135            102
detailed routes                     2              1
cells added (max 220)               207            208
repair buffers                      91             92
band density (ECO, max 68%)         67.996%        67.983%
setup slack (ns)                    +0.261         +0.261
hold slack (ns)                     +0.130         +0.134
power at the workload (mW)          92.71          92.70
wire length (um)                    2,256,406      2,255,135
=================================== ============== ==============

The full sign-off of ``signoff/cpa_engine_lp_eco1.toml`` ended with::

    SIGNOFF PASS cpa_engine-final-lp-eco1: 31 passed; not applicable: rebuilt, levels, faults

The pending row for this configuration's ``goals`` is removed.

Tried and not taken
-------------------

Giving the changed nets to the router as first nets, which are routed first
and keep to their guides, made things worse. The first route moved 129
neighbours instead of 81, repair added 96 buffers, 498 nets were rerouted in
all, and the band came to 68.001%.

What is weak
------------

- The margin is 14 nets. Most of the remaining moves are at the pins of new
  cells. A placement that avoids sites under existing wires would cut them,
  but it was not tried.
- ``make REVISION=final_lp_eco check-floorplan`` places the ECO's netlist
  from scratch and gives the band 68.3% against 68%. That layout is not the
  ECO's. The ECO's own layout has 67.983%, and the project's targets check
  passes at 68.0%.
- The project's other checks (``make REVISION=final_lp_eco checks``) were not
  run again.
