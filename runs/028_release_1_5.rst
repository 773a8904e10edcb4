Run 028: release 1.5
====================

Release 1.5 brings the hand-off views into step with sign-off (run 026) and
lays the 90 MHz grade out again with its band under the floorplan check
(run 027). From a clean checkout of commit d996b21 with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` laid out all six
configurations, wrote their views, ran the project's checks and sign-off,
and timed each revision's views against its sign-off. It took 74 minutes and
ended with exit 0::

    SIGNOFF PASS cpa_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-final-lp: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final-lp-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-fast: 31 passed; not applicable: rebuilt, levels, record

Every project check passed on all six, the grade's band target among them
(67.6%). ``make compare-views-all`` passed in every revision, with the
largest slack difference on the five worst paths (ns):

============= ======= =======
configuration ss      ff
============= ======= =======
base          0.0006  0.0002
final         0.0009  0.0001
final ECO     0.0009  0.0001
low-power     0.0012  0.0001
low-power ECO 0.0012  0.0001
90 MHz grade  0.0016  0.0004
============= ======= =======

``runs/signoff.csv`` was committed from that run (fab8695); only the grade's
rows changed. ``signoff run --release`` then ran on each configuration
against it, with the lock in place, no ``tb/pending`` and nothing pending::

    SIGNOFF PASS cpa_engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS cpa_engine-final: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS cpa_engine-final-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpa_engine-final-lp: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS cpa_engine-final-lp-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpa_engine-fast: 32 passed; not applicable: rebuilt, levels

The base, final, final ECO, low-power and low-power ECO layouts are those of
release 1.4: their DEF files, without the header, equal byte for byte those
of the release 1.4 build (run 025), and their recorded figures are
unchanged. Their views are new, because the SPEF is now extracted as
sign-off extracts it. The grade's DEF equals run 027k's.

90 MHz grade
------------

By sign-off in the release run: 103.38 mW at the workload, setup at ss
+0.141 ns (+0.1406 ns by the views), hold at ff +0.097 ns, clock latency
2.98 ns and skew 0.27 ns at ss, port skew 0.16 ns, static IR drop 0.34%
(VSS, 6.19 mV) and 0.28% (VDD), 32,200 synthesized cells, 445,406 um2 of
cells in the layout, 2.27 m of wire, no router violation. Its own checks
gave scan shift through all nine chains, the four-state reset check, the
clock spread at ss and ff, and every target, with the band at 67.6% and 59
spare groups whole. Coverage is 859 of 860 lines and 332 of 335 branches,
27 of 30 mutants are caught, and all five planted faults are seen.

Beside the release run, on the same commit:

- ``make power-figures`` ended with exit 0: the grade's tracking run draws
  118.6 mW with its host clock at 20.008 ns (120.1 mW in release 1.4, at
  19.51 ns), the low-power ECO's 106.2 mW (its host clock at 19.9 ns, which
  sign-off's power check accepts against 20 ns), and the ``final/registers``
  runs 86.19 mW (low-power) and 118.4 mW (final).
- ``make REVISION=fast reset-report``: reset tree insertion at ss
  2.55 to 2.91 ns; ``make REVISION=fast gating-report``: every gate enable passes in both modes at ss and ff, 94 gates, one fewer than in release 1.4 with one spare group fewer.
- The grade's RTL is release 1.4's, so ``make lockstep-fast-long`` and
  ``make fast-unit-proof`` were not run again (run 025).
- CI (``.ci/run`` with an empty home folder) passed in 13 minutes on commit
  4936d08, whose function and flow files are those of this release.
