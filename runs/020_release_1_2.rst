Run 020: release 1.2
====================

Release 1.2 adds the low-power revision of the final revision. From a clean
checkout of commit e594a26 with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` laid out the base, final and
low-power revisions side by side, then the final revision's ECO, wrote every
revision's views and ran the project's checks, which passed on all four
configurations, and ran sign-off on each. It took 43 minutes::

    SIGNOFF PASS cpa_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-final-lp: 31 passed; not applicable: rebuilt, levels, record

``runs/signoff.csv`` was committed from that run. ``signoff run --release``
then ran on each configuration against it, with the lock in place and
nothing pending::

    SIGNOFF PASS cpa_engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS cpa_engine-final: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS cpa_engine-final-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpa_engine-final-lp: 32 passed; not applicable: rebuilt, levels

An earlier start of this run, on commit 0f4fb4f, was stopped after the base
and final revisions had passed: the low-power revision failed ``electrical``
with 1.28 ns of slew at the reset bypass mux, because the change that gives
the mux and its polarity inverter drive 4 had been tried on a trial layout
(run 019t) but not committed. Commit e594a26 adds it, and the run above
started again from an empty build folder.

The base and final revisions and the ECO are the layouts of release 1.1:
their DEF files, without the header, equal those of run 017, and their
recorded figures are unchanged.

Low-power revision
------------------

=================================== ================= =================
figure                              final revision    low-power
                                    (run 017)         revision
=================================== ================= =================
power at the workload (mW)          129.07            93.33
SRAMs by Liberty (mW)               33.39             11.98
flip-flops (mW)                     15.58             11.13
spare flip-flops (mW)               0.79              0.00
clock tree, gates included (mW)     8.14              6.59
repair buffers (mW)                 13.10             7.57
repair buffers (cells, um2)         12,630, 75,138    11,913, 65,323
other logic (mW)                    10.05             8.05
flops behind a clock gate           681 of 3,993      1,938 of 4,006
clock gates (spare groups aside)    3                 35
cell area (um2)                     444,865           446,892
band density                        67.0%             67.8%
setup at ss (ns)                    +0.773            +0.536
hold at ff (ns)                     +0.114            +0.129
clock latency, skew at ss (ns)      2.94, 0.33        2.95, 0.19
port skew (ns)                      0.052             0.122
reset insertion at ss (ns)          2.48 to 2.83      2.37 to 2.71
static IR drop, worst rail          7.83 mV, 0.43%    5.07 mV, 0.28%
global-route overflow after the     2 tracks          4 tracks
incremental passes
=================================== ================= =================

A second power figure comes from sign-off's ``power`` check with the
``final/registers`` run as its workload, in a configuration outside the
repository that includes each revision's own. That run moves mu and the
gains, so the idle stages' gates open in it:

- final revision: 118.4 mW
- low-power revision: 86.2 mW

``make gating-report`` on the release layout passes in both modes at ss and
ff. Of the 92 gates, 35 are timed and the 57 spare gates have constant
enables. The worst enable checks at ss in the functional mode are 5.92 ns of
setup and 1.44 ns of hold for the SRAM port gates, and 1.68 and 1.68 ns for
the register gates; at ff, 0.45 and 0.53 ns of hold. The macro clock pins
arrive 217 ps before to 219 ps after the mean of the registers that feed them
at ss, and 89 ps before to 45 ps after at ff, within the clock plan's 200 ps
at ff.

The release layout of the low-power revision equals the trial layout of run
019t, and ``runs/019_runs.csv`` names that trial's sign-off folder.

Not run
-------

- No ECO was tried on the low-power revision.
- The SRAM has a typical-only view, so power, IR drop and every slack through
  the macros are estimates.
