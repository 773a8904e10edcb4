Run 013: release 1.0
====================

Release 1.0 was made from a clean clone of commit c0a8829, with an empty build
folder. The layouts are those of run 012, rebuilt from nothing::

    make signoff

The target built both revisions to GDS side by side, then their views and the
project's own checks, which passed on both. Its sign-off step stopped at once,
because the flags given to it (``--release --record``) cannot go together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So each configuration was first judged by a whole run that wrote the record,
and then by a release run that compared its figures with it, in the same
clone and build::

    signoff run signoff/cpa_engine.toml -j 7 --record
    signoff run signoff/cpa_engine_norm.toml -j 7 --record
    signoff run signoff/cpa_engine.toml -j 7 --release
    signoff run signoff/cpa_engine_norm.toml -j 7 --release

The two revisions ran side by side at each step. ``runs/signoff.csv`` is the
record those runs wrote. ``signoff/pending`` does not exist: nothing is open
at sign-off.

Verdicts::

    SIGNOFF PASS cpa_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final: 31 passed; not applicable: rebuilt, levels, record

and the release runs, each with its figures within 2% of that record::

    SIGNOFF PASS cpa_engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS cpa_engine-final: 32 passed; not applicable: rebuilt, levels

The same build, brought to commit 07f7d77 (which adds only documents and the
record), was then judged by ``make signoff`` with no flags. Nothing was
rebuilt but the checks, which passed again, and both runs compared their
figures with the record::

    SIGNOFF PASS cpa_engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS cpa_engine-final: 32 passed; not applicable: rebuilt, levels

Figures
-------

=================================== ================= =================
figure                              base              final revision
=================================== ================= =================
synthesized cells                   28,204            29,960
placed cells, cell area (um2)       40,351, 393,326   43,471, 421,577
utilization, plan's / usual         42.5% / 18.4%     45.3% / 19.6%
global route overflow, before       6 tracks          21 tracks
after the incremental passes        3 tracks          13 tracks
setup slack, func, ss_100C_1v60     +0.368 ns         +0.660 ns
setup slack, shift, ss_100C_1v60    +5.379 ns         +5.752 ns
hold slack, worst (ff, both modes)  +0.143 ns         +0.125 ns
clock latency, skew (ss)            2.48 ns, 0.13 ns  2.81 ns, 0.15 ns
port skew                           0.069 ns          0.097 ns
clock slew at typical               115 ps            108 ps
power (macros), clock               125.8 (81.4) mW,  127.8 (81.4) mW,
                                    7.5 mW            8.1 mW
static IR drop, fed at strap ends   8.02 mV, 0.45%    7.99 mV, 0.44%
DRC markers, router violations      0, 0              0, 0
LVS                                 10 of 10          10 of 10
coverage lines, branches            99.6%, 97.4%      100%, 99.3%
mutants (all, control)              90%, 100%         90%, 100%
frozen (outline, pins, pin order)   --                3 of 3
faults                              10 of 10          2 of 2
=================================== ================= =================

Power and IR drop rest on the SRAM's typical-only Liberty and the
specification's 6 mW per macro, and every timing path through a macro at the
slow and fast corners rests on that typical view with a 10% derate, so these
figures are estimates.

The project's checks (``make checks`` through ``make signoff``) passed on
both: all nine chains shift at 40 ns (base 460 to 461 and 80 flops, final
489 to 490 and 80) with every scan flop on a chain, no control output is
unknown after reset, the port registers are at most 105 ps (base) and 107 ps
(final) from their mean clock arrival at ss and every macro at most 198 ps and
219 ps from its own registers, the outline, pins, layers and chains hold, the hand-off
constraints give every slack of the project's constraints, and the final
revision's abstract equals the base's in outline and pins.

The layout picture of the README (``doc/images/layout.png``) and the
congestion markers left after the incremental passes
(``doc/images/congestion_base_release.png``, three markers, and
``congestion_final_release.png``, thirteen) were drawn from this build by
``make picture`` and ``make congestion-picture``.

Not run
-------

- DRC inside the SRAMs, which are the kit's black boxes, and the density
  rules (``decks.density`` is not set).
- Slow and fast corner views of the SRAM, which the kit does not have.
