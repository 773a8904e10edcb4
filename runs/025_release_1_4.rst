Run 025: release 1.4
====================

Release 1.4 adds the 90 MHz grade (run 024). From a clean checkout of commit
ae0c85c with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``
laid out the base, final and low-power revisions side by side, then both
ECOs and the grade, wrote every revision's views, ran the project's checks
and ran sign-off on each. It took 65 minutes::

    SIGNOFF PASS cpa_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-final-lp: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final-lp-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-fast: 31 passed; not applicable: rebuilt, levels, record

The project's checks passed on all six configurations but one target of the
grade: its band holds 70.6% against the floorplan check's 68% (specification,
90 MHz grade), so ``make signoff`` ended with exit 1. ``runs/signoff.csv``
was committed from that run (d7efc40, which adds the grade's rows and leaves the
others' as they were). ``signoff run --release`` then
ran on each configuration against it, with the lock in place, no
``tb/pending`` and nothing pending::

    SIGNOFF PASS cpa_engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS cpa_engine-final: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS cpa_engine-final-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpa_engine-final-lp: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS cpa_engine-final-lp-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpa_engine-fast: 32 passed; not applicable: rebuilt, levels

The base, final, final ECO, low-power and low-power ECO layouts are those of
release 1.3: their DEF files, without the header, equal byte for byte those
that a clean checkout of ``v1.3`` builds, and their recorded figures are
unchanged. The grade's DEF equals run 024h's.

90 MHz grade
------------

The grade's figures in the release run equal run 024h's: 104.26 mW at the
workload, setup at ss +0.355 ns, hold at ff +0.087 ns, clock latency 2.93 ns
and skew 0.32 ns at ss, port skew 0.20 ns, static IR drop 0.30% (VSS) and
0.25% (VDD), 32,200 synthesized cells, 465,543 um2 of cells in the layout,
2.31 m of wire. Its own checks gave scan shift through all nine chains, the
four-state reset check, the clock spread at ss and ff, and every target but
the band's density (70.6%), with 60 spare groups whole. Its views are in
``build/fast/views/``, and the LEF comparison shows the base's outline, 218
signal pins and supply pins. Coverage is 859 of 860 lines and 332 of 335
branches, and 27 of 30 mutants are caught; all five planted faults are
seen.

Beside the release run, on the same commit's RTL and layouts:

- ``make lockstep-fast-long``: 16 seeds of 10 M core cycles and four more
  with unknown values read as ones, all passing.
- ``make fast-unit-proof``: all 14 jobs proved, each unit of ``rtl/fast/``
  against its low-power ECO counterpart.
- ``make power-figures`` on the grade's tracking run: 120.1 mW, from a run
  whose host clock is 19.51 ns (sign-off's power check fails that item
  against 20 ns, so the target ends with exit 1; the figure stands).
- ``make fast-unit-proof``'s table is ``runs/025_fast_unit_proof.tsv``,
  written by the proof script.
- CI (``.ci/run`` with an empty home folder) passed in 12 minutes on commit
  6c1a04b, whose function and flow files are those of this release.
