Run 009: hand-off views of both revisions
=========================================

The views were written from the routed layouts of both revisions in
``build/`` and ``build/final_rev/`` (RTL and layout scripts of commit 4b33b25)
by::

    make views
    make BUILD=build/final_rev DESIGN_JSON=designs/cpa_engine_norm.json \
      SIGNOFF_CONFIG=signoff/cpa_engine_norm.toml MAX_UTILIZATION=48 views

Each set holds the GDS, the LEF abstract, the netlists with and without
supplies, SPEF and a timing model at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the hand-off constraints of both modes at each corner, the
pin-order file, the met5 strap table and notes. ``make signoff`` builds both
sets, since each revision's ``checks`` depends on ``views``.

Hand-off constraints
--------------------

The copies of ``func.sdc`` and ``shift.sdc`` in the views sourced the sign-off
installation's helper to count the port budgets from the mean clock arrival.
``flow/handoff_sdc.tcl`` now reads the project's constraints on the routed
block at one corner, resolves each ``at_mean_arrival`` to its reference
register, and writes every budget as a plain delay against the clock at its
port (the budget plus the register's late arrival for ``-max``, its early
arrival for ``-min``, and the budget less them for outputs). The guard on the
built tree is dropped, so the clocks are always propagated. One line of each
kind, base at ss_100C_1v60::

    # clk at ss_100C_1v60 reaches u_nco.u_sincos1.sin_q[0]$_DFF_PP0_/CLK
    # 2.4824 ns early and 2.7437 ns late (mean of the registers 2.6131 ns).
    set_input_delay -clock clk -max 8.043744 $sample_inputs ;# 5.3 + 2.743744
    set_output_delay -clock clk -min -2.482435 $readout_outputs ;# 0.0 - 2.482435

It runs in OpenROAD, where sign-off resolves the helper. The router's timer
has its own copy of the helper and picked another register
(``u_mixer.m_q0[7]$_DFF_PP0_/CLK``) on the same base layout at ss_100C_1v60,
with a worst setup slack of +0.5748 ns against OpenROAD's +0.5757 ns.

The same script then times the block once with the project's constraints and
once with the hand-off ones, and ``scripts/compare_slacks.py`` compares the
worst setup and hold slack of the block, of the paths through an SRAM pin and
of every port (440 figures in each mode and corner). Its record,
``sdc_slacks.txt`` in each views folder:

===== ===== ============ ================= ================= ================= ================= =========
rev.  mode  corner       setup (ns)        hold (ns)         port setup (ns)   port hold (ns)    largest
                         project, hand-off project, hand-off project, hand-off project, hand-off  diff (ps)
===== ===== ============ ================= ================= ================= ================= =========
base  func  ss_100C_1v60 +0.576, +0.576    +0.483, +0.483    +1.273, +1.273    +0.483, +0.483    0.002
base  func  tt_025C_1v80 +4.099, +4.099    +0.245, +0.245    +4.099, +4.099    +0.245, +0.245    0.001
base  func  ff_n40C_1v95 +5.148, +5.148    +0.131, +0.131    +5.191, +5.191    +0.131, +0.131    0.002
base  shift ss_100C_1v60 +5.804, +5.804    +0.483, +0.483    +21.109, +21.109  +0.483, +0.483    0.001
base  shift tt_025C_1v80 +9.787, +9.787    +0.245, +0.245    +24.877, +24.877  +0.245, +0.245    0.008
base  shift ff_n40C_1v95 +11.189, +11.189  +0.131, +0.131    +26.503, +26.503  +0.131, +0.131    0.004
final func  ss_100C_1v60 +0.351, +0.351    +0.520, +0.520    +0.747, +0.747    +0.520, +0.520    0.002
final func  tt_025C_1v80 +3.865, +3.865    +0.237, +0.237    +3.865, +3.865    +0.237, +0.237    0.002
final func  ff_n40C_1v95 +4.946, +4.946    +0.122, +0.122    +5.148, +5.148    +0.122, +0.122    0.002
final shift ss_100C_1v60 +5.103, +5.103    +0.520, +0.520    +21.235, +21.235  +0.520, +0.520    0.004
final shift tt_025C_1v80 +9.312, +9.312    +0.237, +0.237    +24.884, +24.884  +0.237, +0.237    0.004
final shift ff_n40C_1v95 +10.871, +10.871  +0.122, +0.122    +26.423, +26.423  +0.122, +0.122    0.004
===== ===== ============ ================= ================= ================= ================= =========

::

    PASS  hand-off constraints give the project's slacks: every block, SRAM and port slack of 6 mode and corner pairs within 0.1 ps

The slacks are this timer's on the views' own SPEF, not sign-off's, which
extracts its own. The first build wrote slacks and delays to 0.1 ps, and the
comparison failed on rounding (``func ss_100C_1v60: slacks differ by up to
0.10 ps``), so both are now written to 1 fs. The check was also seen to fail
on a bad input, a hand-off budget moved by 50 ps::

    $ python3 tests/faults/damage_sdc.py BAD/cpa_engine.func.ss_100C_1v60.sdc sample_inputs 0.05
    changed -max 8.043744 to 8.093744 in BAD/cpa_engine.func.ss_100C_1v60.sdc: set_input_delay -clock clk -max 8.043744 $sample_inputs ;# 5.3 + 2.743744
    $ python3 scripts/compare_slacks.py BAD --modes func --corners ss_100C_1v60
    func ss_100C_1v60 +0.576  +0.576   +0.483  +0.483   +1.273     +1.273     +0.483    +0.483    50.001    440
    FAIL  hand-off constraints give the project's slacks
          func ss_100C_1v60: slacks differ by up to 50.001 ps

(``BAD`` held a copy of the base's project slacks and of that SDC, timed again
as ``make compare-slacks`` does.) Neither the block's nor the worst port's
slack moved there, which is why every port is compared.

Abstracts of both revisions
---------------------------

``scripts/compare_lef.py`` reads both abstracts and compares the outline, and
each signal and supply pin by direction, use, layers and shapes. It runs as a
view of the final revision (``lef_compare.txt``), after the base's views::

    $ make compare-lef
    python3 scripts/compare_lef.py build/views/cpa_engine.lef build/final_rev/views/cpa_engine.lef
    PASS  outline        MACRO cpa_engine, SIZE 2154.18 BY 1795.2
    PASS  signal pins    218 of 218 alike in direction, use, layer and shapes
    PASS  supply pins    VDD power 9 shapes, VSS ground 9 shapes
          antenna figures differ on 208 pins; they follow each revision's wiring and are not compared

Seen to fail on copies of the final abstract with one pin moved by a met2
track and one VSS strap moved by a pin step::

    $ python3 tests/faults/damage_lef.py pin.lef rd_valid 0.46 0
    moved rd_valid 1562.25 0.0 1562.53 1.0 by 0.46 0.0 in pin.lef
    $ python3 scripts/compare_lef.py build/views/cpa_engine.lef pin.lef
    PASS  outline        MACRO cpa_engine, SIZE 2154.18 BY 1795.2
    FAIL  signal pins    217 of 218 alike in direction, use, layer and shapes
          rd_valid: shapes differ (met2 RECT 1562.25 0.0 1562.53 1.0; met2 RECT 1562.71 0.0 1562.99 1.0)
    PASS  supply pins    VDD power 9 shapes, VSS ground 9 shapes
    $ python3 tests/faults/damage_lef.py strap.lef VSS 0 6.9
    $ python3 scripts/compare_lef.py build/views/cpa_engine.lef strap.lef
    FAIL  supply pins    VDD power 9 shapes, VSS ground 9 shapes
          VSS: shapes differ (met5 RECT 78.32 1768.9 2070.52 1770.5; met5 RECT 78.32 1775.8 2070.52 1777.4)

Both exited 1.

IR drop fed from the chip's side
--------------------------------

Run 005 fed each rail over the whole length of its met5 pins. Since met5 is
the kit's top metal, the chip can only join the straps at their ends. One
``ir`` run of each revision, with a configuration outside the repository that
includes the revision's own and adds ``power.sources`` at both ends of the
fourteen full-width straps of each net (from ``scripts/met5_straps.py``),
gave::

    base   PASS  ir  drop/VDD 2.8103 % (at most 3), 50.6 mV at u_accumulator.u_sram_p1_q_hi.u_macro (1332.05, 1404.95)
                     drop/VSS 2.6801 % (at most 3), 48.2 mV at u_accumulator.u_sram_p1_i_hi.u_macro (821.91, 1404.95)
    final  PASS  ir  drop/VDD 2.8083 % (at most 3), 50.5 mV at u_accumulator.u_sram_p1_q_hi.u_macro (1332.05, 1404.95)
                     drop/VSS 2.6876 % (at most 3), 48.4 mV at u_accumulator.u_sram_p1_i_hi.u_macro (821.91, 1404.95)

against 1.63 mV and 1.45 mV in run 005. The block alone still meets 3%, but
leaves the chip grid 3.4 mV (base) and 3.5 mV (final) to reach the strap ends.
The integration notes give both splits.

Not checked
-----------

- The hand-off constraints were read only by OpenROAD; the chip's own tools
  were not at hand.
- The timing models were not compared with the block's flat timing, and are
  written for the functional mode only.
- The LEF check leaves out the obstructions and the antenna figures.
- The routed grid has two met5 straps over each SRAM row (VSS 2.23 um and VDD
  677.47 um above its lower edge) and two shorter pairs between and above the
  rows, where ``flow/pdn.tcl`` asks for one on each of the four SRAM rails.
  The views and notes give the routed straps; the cause was not looked into.
- The edge-fed IR figures come from partial runs (``--only ir``) with ideal
  supplies at the feed points, not from a whole sign-off.
