Run 004: RTL freeze and the fixed outline
=========================================

The RTL of both revisions is frozen as of commit 88650e0, the last commit that
changed rtl/. From then on every RTL change names the report, review finding
or failing test that calls for it, and CI runs coverage.

Outline
-------

``scripts/derive_outline.py`` takes the cell area of the frozen base netlist
(277,666 um2, 28,212 cells) and finds the die of aspect 1.2:1 whose placeable
area, counted as ``scripts/check_floorplan.py`` counts it (the core less the
macros, their halos, the five channels and the gaps), gives the nearest
utilization at or below 43%:

===================== ============================================
die                   2154.18 x 1795.20 um (3,867,184 um2), 1.2:1
core                  10.12 10.88 2144.06 1784.32
channels              5 x 93.6 um
band under the macros 304.2 um
gap between the rows  55.2 um (8 steps of the 6.9 um pin grid)
pins                  218 on met2, 7.36 um apart (16 tracks)
===================== ============================================

The first outline (2340.48 x 1961.12 um) had 131 um channels and a 41.4 um
row gap. Two things changed with the new outline:

- The row gap went from 41.4 to 55.2 um. In run 003 the gap was the only
  east-west path at mid-height, and 236 of 341 overflowing gcells lay where
  the middle channel turns into it, with about 15 tracks per gcell against
  about 21 wanted.
- The pins went from 18 to 16 met2 tracks apart. With ``clk`` at the middle
  of the south edge and 129 pins west of it, 18 tracks did not fit the
  narrower die (FLW-0902).

Both revisions in the outline
-----------------------------

Both netlists were scanned, placed, routed and streamed in this outline
(``make place gds``, and the same with the final revision's design file in
build/final_rev), before it was fixed:

============================== ============== =================
figure                         base           final revision
============================== ============== =================
synthesized cells              28,212         29,968
utilization, plan's definition 42.5%          45.3%
utilization, usual definition  18.4%          19.6%
band density, placed / routed  54.4% / 55.0%  57.5% / 57.9%
worst slack after placement    -0.79 ns       -0.26 ns
worst slack, routed (flow)     +0.53 ns       +0.28 ns
global route overflow          3,625 tracks   5,815 tracks
after incremental passes       1 track        335 tracks
detailed route violations      0              0
============================== ============== =================

Slacks are the flow's reports at ss_100C_1v60 (the placement figure with
ideal clocks before repair). The overflow is concentrated where the east
middle channel (the Q write channel) meets the row gap; detailed routing
cleared it in both revisions. The final revision lands at 45.3%, near the
47% that the requirements expect, and its band stays below the floorplan
check's limit of 68%.

The outline is therefore fixed at 2154.18 x 1795.20 um for both revisions,
``die_area_um2`` = 3,867,184.
