Run 023: release 1.3
====================

Release 1.3 adds the functional ECO of the low-power revision (run 022).
From a clean checkout of commit ef5357c with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` laid out the base, final and
low-power revisions side by side, then both ECOs, wrote every revision's
views and ran the project's checks, which passed on all five
configurations, and ran sign-off on each. It took 38 minutes::

    SIGNOFF PASS cpa_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-final-lp: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final-lp-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` was committed from that run (839ae44). ``signoff run
--release`` then ran on each configuration against it, with the lock in
place, no ``tb/pending`` and nothing pending::

    SIGNOFF PASS cpa_engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS cpa_engine-final: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS cpa_engine-final-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpa_engine-final-lp: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS cpa_engine-final-lp-eco1: 31 passed; not applicable: rebuilt, levels, faults

The base, final, final ECO and low-power layouts are those of release 1.2:
their DEF files, without the header, equal those of run 020 byte for byte,
and their recorded figures are unchanged.

Low-power ECO
-------------

The ECO's own checks all passed in the release build: scan shift through
all nine chains, the four-state reset check, the clock spread at ss and ff,
and the targets, with the band at 67.9% and 57 spare groups whole. Its views
(GDS, LEF, Liberty and SPEF at three corners, netlists, hand-off constraints
of both modes, pin order, strap table and notes) are in
``build/final_lp_eco/views/``, and the LEF comparison shows the base's
outline, 218 signal pins and supply pins. The gating report passes in both
modes at ss and ff on 92 gates. The reset tree's insertion at ss is 2.37 to
2.73 ns.

==================================== ============ ============
figure                               low-power    with the ECO
==================================== ============ ============
power at the workload (mW)           93.33        93.35
setup at ss (ns)                     +0.535       +0.535
hold at ff (ns)                      +0.129       +0.111
clock latency, skew at ss (ns)       2.95, 0.19   2.96, 0.45
static IR drop, worst rail           0.28%        0.28%
coverage, lines and branches         100%, 323 of 859 of 860,
                                     325          332 of 335
mutants caught                       26 of 30     27 of 30
==================================== ============ ============

Coverage misses the saturation of a peak of 65,536 in the new ``gain_peak``
load and, as before, the accumulator's two SUM_SAT clamps. The ECO's mutant
survivors are the rate loop's filter gate enable with ``rst_n`` inverted,
``g_prop`` without its reset and the accumulator's saturation sign, as in the
low-power revision.

Other figures
-------------

``make power-figures`` on the same layouts, with sign-off's ``power``:

=============================== ============================== =========
configuration                   run                            power
=============================== ============================== =========
low-power ECO, tracking         ``final/tracking`` part of      106.2 mW
                                run 7, 74.8 to 181.5 us
low-power, registers            ``final/registers``            86.19 mW
final, registers                ``final/registers``            118.4 mW
=============================== ============================== =========

The tracking figure is over the 100.0 mW that the goal sets at the workload.
In it the grid filter, the Farrow coefficients and the carrier integrator
run every cycle, which the workload's operating point keeps shut.

``make lockstep-long`` ran 32 seeds of 10 M core cycles with unknown values
read as zeros and 8 with them read as ones::

    LOCKSTEP PASS seeds=32 cycles=320000000 host_cycles=217939200
    LOCKSTEP ONES PASS seeds=8 cycles=80000000 host_cycles=54968466

``.ci/run`` passed in a clean clone with an empty HOME on ef5357c, and on the
commit that records this run.
