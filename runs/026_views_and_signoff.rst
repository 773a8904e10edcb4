Run 026: hand-off views against sign-off
========================================

The hand-off views of release 1.4 timed the worst setup paths at ss 0.11 to
0.20 ns slower than sign-off in every configuration, and the 90 MHz grade's
setup repair kept a margin of 0.25 ns for it. We compared the two sessions
path by path and found the cause in the views' parasitics.

Comparison
----------

``make compare-views`` (``scripts/view_paths.tcl``, ``scripts/compare_views.py``)
takes the five worst setup paths at ss and hold paths at ff of the functional
mode as sign-off times them: OpenROAD, the routed DEF, sign-off's own SPEF and
the project's constraints. It times the same paths through the same pins in
the router's session on the routed database with the views' SPEF, and lists
each path's slacks, cell and net delay, the clock terms (uncertainty,
reconvergence pessimism, library setup or hold) and, for the stages that
differ most, delay, input slew and each net's total capacitance and
resistance in both SPEF files. It fails where a slack differs by more than
0.05 ns, and ends with an error on a report or SPEF that it cannot read (a
truncated views report gave ``COMPARE ERROR ... unparsed line``, exit 2).

On the grade's release 1.4 layout with the release 1.4 views
(``runs/026_views_before.txt``):

- Constraints as read agree: both sessions have propagated clocks, 0.4 ns of
  setup uncertainty, the same derates and the same library setup times.
  Clock reconvergence pessimism differs by under 6 ps.
- The views' nets carry 8 to 10% more capacitance along each path, and short
  nets up to 60% more (0.40 against 0.73 fF). Net resistance is 14% lower,
  because the views' extraction took no resistance for the vias.
- Cell delays rise by 0.38 to 0.40 ns along each path, launch and capture
  clock paths included, and net delays fall by 0.04 ns. The slack is 0.15 to
  0.18 ns lower.

The views' SPEF came from the router's own extraction, with the platform's
technology LEF, which gives the cuts no resistance. Sign-off extracts with
OpenROAD and the kit's nominal cut resistances (mcon 9.3, via 4.5, via2 and
via3 3.41, via4 0.38 ohm). The router's extractor reads the same rules file
but gives more coupling and fringe capacitance on short nets.

Fix
---

Each corner's SPEF is now extracted by OpenROAD from the routed DEF with the
cut resistances of the kit's nominal technology LEF (``flow/extract.tcl``),
and the timing models, the clock and gating checks and the reset tree report
read it. The grade's ss SPEF is byte-identical to sign-off's, but for its
date line.

The views' model constraints leave out the ports' driving cell, which the
chip's own timing supplies, so the comparison gives both sessions the
project's constraints. Without that, port paths at ff read up to 0.08 ns less
hold slack in the views, from the ideal input edge alone.

Results
-------

Release 1.4 layouts, views before and after the fix, largest slack
difference of the five worst paths (ns):

============= ============= ============= ============= =============
configuration ss before     ss after      ff before     ff after
============= ============= ============= ============= =============
base          0.114 (fail)  0.0006        0.007         0.0002
final         0.193 (fail)  0.0009        0.018         0.0001
final ECO     0.187 (fail)  0.0009        0.019         0.0001
low-power     0.193 (fail)  0.0012        0.009         0.0001
low-power ECO 0.196 (fail)  0.0012        0.013         0.0001
90 MHz grade  0.182 (fail)  0.0012        0.016         0.0002
============= ============= ============= ============= =============

The 1 ps that remains comes from the two timers' slews (0.1856 against
0.1865 ns at one clock buffer). The chip can take the views' timing as
sign-off's.

Margins
-------

With the views in step with sign-off, the grade's setup margin no longer
covers the views. Its repairs after global routing aim 0.05 ns over the
target, since global routing's estimate came within 0.03 ns of sign-off in
run 024h (+0.386 against +0.355 ns). The repair after the clock tree keeps
0.25 ns, because the placement's estimate gave 0.44 ns more slack than global
routing's at the same paths (+0.383 ns after the tree, -0.053 ns at the start
of the repair after global routing). Run 027 uses both.
