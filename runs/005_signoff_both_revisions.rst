Run 005: whole sign-off of both revisions in the fixed outline
==============================================================

Both revisions were rebuilt from commit ff4648c in the fixed outline
(``make gds checks``, and the same with the final revision's design file in
build/final_rev) and judged by one whole run each, recorded into
runs/signoff.csv::

    signoff run signoff/cpa_engine.toml --record -j 6
    signoff run signoff/cpa_engine_norm.toml --record -j 6

Verdicts::

    SIGNOFF PASS cpa_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cause and fix before this run
-----------------------------

A first whole run in the fixed outline (commit 3506934) passed every check
of the base revision but ``record``, whose pending row no longer covered a
miss. The final revision's run failed ``electrical`` twice:

- ``port_buffers``: rd_last was driven by an AND gate, because timing repair
  had folded the port buffer into it (the port's driver after placement was
  already a repair inverter, so keeping the port buffers from being touched
  did not help, and doing that to the scan outputs' buffers gave 3.3 ns of
  slew at scan_out).
- ``slew``: one scan enable repeater input at 0.522 ns against 0.5 ns.

The fix, in ff4648c: after global route every output driven by anything but a
buffer or an inverter gets a buffer back beside its pin (two in the final
revision), and scan enable repeaters go in beyond 250 um instead of 300 um.
The base was rebuilt with the same scripts, so both layouts come from the
committed files.

Figures
-------

=================================== ================ ================
figure                              base             final revision
=================================== ================ ================
synthesized cells                   28,204           29,960
placed cells, cell area (um2)       42,931, 424,742  45,820, 444,892
setup slack, func, ss_100C_1v60     +0.722 ns        +0.560 ns
setup slack, shift, ss_100C_1v60    +5.919 ns        +5.228 ns
hold slack, worst (ff, both modes)  +0.132 ns        +0.132 ns
clock latency, skew (ss)            2.70 ns, 0.23 ns 2.49 ns, 0.19 ns
port skew                           0.104 ns         0.126 ns
clock slew at typical               110 ps           105 ps
power (macros)                      129.4 (81.4) mW  130.2 (81.4) mW
static IR drop                      1.63 mV, 0.09%   1.45 mV, 0.08%
DRC markers, router violations      0, 0             0, 0
LVS                                 10 of 10         10 of 10
coverage lines, branches            99.6%, 97.4%     100%, 99.3%
mutants (all, control)              90%, 100%        90%, 100%
=================================== ================ ================

Power and IR drop rest on the SRAM's typical-only Liberty and the
specification's 6 mW per macro, and every timing path through a macro at the
slow and fast corners rests on that typical view with a 10% derate, so these
figures are estimates. The IR figure feeds each rail over its met5 straps, the
block's pins, which the chip grid joins.

The project's own checks (``make checks``) pass on both layouts: all nine
chains shift at 40 ns (base 460 to 461 and 80 flops, final 489 to 490 and
80), no control output is unknown after reset, the clock spread at the port
registers is at most 82 ps (base) and 95 ps (final) from the mean at ss and
the macros at most 176 ps from their own registers, and the outline, pins,
layers and chains hold.

Not run
-------

- DRC inside the SRAMs, which are the kit's black boxes, and the density
  rules (``decks.density`` is not set).
- A check of the register port against a real host clock phase sweep: the
  bench runs one phase of the two clocks.
