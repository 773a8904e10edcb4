Run 032: five RTL defects mended, all seven configurations laid out again
=========================================================================

Five defects of the RTL were mended in one pass, in ``rtl/``, ``rtl/lp/``,
``rtl/fast/``, the model and the RTL and model hunks of both ECO patches,
and every configuration was then laid out once from a clean checkout. Each
defect has a test that fails on the RTL before its mend and passes after it.

Defects and tests
-----------------

================== ================================ ===================================== ======================================
defect             cause                            mend                                  test, before and after the mend
================== ================================ ===================================== ======================================
SRAM port 1 stays  the read gate gave the macro no  the read gate is open for the cycle   the locked SRAM model makes a port 0
selected (low-     rising clk1 edge with csb1 high  after each read and through the core  write into a row that port 1 holds
power wrappers)    after a burst or in reset, so    reset (``read_en || read_en_q ||      selected with its clock stopped land
                   the row last read kept its word  !rst_n``)                             as unknown data: final_lp's bench
                   line on under port 0 writes                                            fails workload, pages, registers,
                                                                                          core_reset and min_window without the
                                                                                          edge, passes all twelve with it;
                                                                                          faults ``sram_read_deselect_missing``
                                                                                          and ``fast_sram_read_deselect_missing``
config written in  the grid decided its take from   the grid keeps its own run view and   ``loop_reset_take`` and
a run taken one    the run control's count at A0,   tags each take, which travels to A0;  ``final/loop_reset_take``: FAIL on the
run late after a   which a loop reset's wrap can    the run control takes exactly the     old RTL of base, final, final_lp and
loop reset         reach before the wrap ahead of   tagged wraps as boundaries and        the 90 MHz grade (page 6 drains the old
                   it                               reports each back                     L), PASS after
run cut to one or  the drain read its first words   a read waits while A1 to A3 hold a    ``cut_runs`` and ``final/cut_runs``:
two points drains  before the write-backs of the    point of its page and address         21 errors in base (beats without the
sums in flight     last points landed                                                     last point or undefined), PASS after
first point after  li < L does not hold a slip      no slip back at the first point       ``loop_reset_slip`` and
a loop reset at    back at L = 1024, where li       after a loop reset while the grid's   ``final/loop_reset_slip``: FAIL on the
L = 1024 no wrap   loads 1023                       run view holds a run                  old RTL (first point 1023), PASS after
divide misses the  the fit rule counts indices, the the first quotient bit at the close's ``final/slips_after_close``: FAIL on
wrap after slips   divide cycles; slips ahead pass  own edge, g_next at the 12th edge     the old RTL of all six final
ahead (final       16 indices in 12 points          counting it; an interferogram counts  configurations (NORM_GAIN 0x964 read
revisions)                                          as measured only if its window fits   where 0xaa4 is due), PASS after
================== ================================ ===================================== ======================================

The model carries every mend, and ``python3 -m pytest -q model`` has a test
of each (53 tests). Regenerated with the mended model, all 24 locked cases
came out byte for byte as they are. ``min_window`` needed the measured rule:
with the 12-edge divide alone, its refused window 11 to 16 finished its
divide before the next wrap and counted as measured, so the next run started
at cycle 1,020 instead of 1,052. With the rule, every locked case passes
unchanged.

Sign-off takes twelve bench runs at most, and the locked bench plays one case
a run, so the seven added cases run in ``make bench-added`` on the base,
final, low-power and first ECO benches, in CI and in every revision's checks.
The benches of the low-power ECO, the 90 MHz grade and the wide derivative
play the four final cases as second cases (``+then``) in sign-off's bench as
well. Sign-off's mutation check on the base revision left survivor 110,
``!head_pending`` stuck at 1 in the drain's issue, which is the new hold
switched off. The twelve runs do not reach it. With that mutation made by
hand, ``make REVISION=base bench-added`` fails on ``cut_runs`` and passes
the other two.

Both ECO patches carry the mends in their RTL, model and document hunks and
apply without offsets, and the first ECO's change names the new net that
loads g_next (``_05548_`` in place of ``_06039_``).

Trial layouts
-------------

On this build machine, the pre-mend RTL with only the SRAM mend gave SIGNOFF
PASS on the base, final and first ECO configurations. The low-power revision
failed two checks:

- ``electrical`` on ``port_buffers``: with the read gate's reset term,
  synthesis left the reset bypass mux reading ``rst_n`` directly, and the
  mux is kept from global placement on, so port buffering skipped it. The
  low-power pre-placement step now inserts the ``buf_2`` that the grade and
  the derivative insert themselves; a trial layout ran to GDS with ``rst_n``
  feeding only that buffer.
- ``faults``: the ``sram_gate_shut`` patches no longer applied after the
  read gate's new enable (they were refreshed), and the floorplan check gave
  the band 68.7%, over its 68%.

A trial layout of the low-power revision with all mends (commit 167df66)
put 68.1% of the band in cells, with 0.40 ns of setup slack at the end of the
flow. Downsizing now takes back every cell that keeps 0.2 ns of setup slack
beside the constraints' uncertainty, where it kept 0.5 ns. The wide
derivative keeps 0.5 ns; the grade already used 0.1 ns.

Release run
-----------

From a clean checkout of commit 3800c0a with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` laid out all seven configurations in
25 minutes, wrote their views, ran the project's checks and then sign-off
(``runs/032_signoff_excerpt.txt``)::

    SIGNOFF PASS cpa_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF FAIL cpa_engine-final-eco1 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-final-lp: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF FAIL cpa_engine-final-lp-eco1 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL cpa_engine-fast (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================== ========= ======== ========= ====== ====== =======================
configuration         setup ss  hold ff  power mW  band   cells  misses
===================== ========= ======== ========= ====== ====== =======================
base revision         +0.702    +0.100   127.27    62.9%  28212  none
final revision        +0.732    +0.134   130.34    69.2%  30287  targets
first ECO             +0.732    +0.135   130.35    69.2%  30278  electrical, targets
low-power revision    +0.261    +0.139   92.68     67.9%  30695  none
low-power ECO         +0.261    +0.130   92.71     68.0%  30908  goals
90 MHz grade          +0.138    +0.100   103.06    68.8%  32645  electrical, targets
wide derivative       +0.508    +0.126   95.08     55.6%  30908  none
===================== ========= ======== ========= ====== ====== =======================

The misses:

- First ECO, ``electrical``: 9 pins over the 0.5 ns slew limit at ss, up to
  0.519 ns, on the nets of ``u_reg_port.addr_hold[2]`` and
  ``divide_peak[13]``, drive-1 flops whose nets the change extends to spares
  beyond their reach (the ECO warns FLW-0985 for ``addr_hold[2]`` at
  111 um). Two fixes were tried on the routed final revision, each with the
  ECO and sign-off's ``electrical`` and ``frozen`` checks: ``addr_hold[2]``
  taken from the ``buf_4`` that layout put on it (the worst pin moved to
  ``divide_peak[13]``, 0.519 ns, and ``addr_hold[3]``, 0.506 ns), and in
  addition ``addr_hold[3]`` from its inverter pair and a reach of 40 um for
  every existing driver (28 pins over, up to 0.72 ns, through long repeater
  chains). Neither was taken.
- Low-power ECO, ``goals``: 418 nets rerouted against 400, with 207 cells
  added of 220 and none moved, removed or resized. The ECO itself counts
  195 nets; the rest are neighbours that the router moved.
- 90 MHz grade, ``electrical``: 3 pins of the clock tree of gated clock
  ``_00525_`` up to 0.530 ns of slew at ss.
- The floorplan check (project ``targets``): band 69.2% in the final
  revision and its first ECO, 68.8% in the grade, against 68%. The final
  revision's netlist grew by 0.7% of its cell area (2,360 um2 by synthesis),
  but its layout's cell area by 3.7% (461,130 against 444,865 um2 in release
  1.6). A trial of the final revision with slack spent on area before
  placement (``set_opt_config -spend_slack 1``, as the grade does) gave 67.5%
  with 0.16 ns of setup slack at the end of the flow, against 0.66 ns. It
  was not taken into this run.

Global routing after the incremental passes ends with 1, 2 and 4 gcell edges
over in the base, final and low-power layouts, 1 edge in each ECO, 1 in the
grade and 5 in the wide derivative (1 in run 030e), each by one track;
sign-off's routing check found no router violation in any of them.
``make compare-views-all`` in the same make timed the views of all seven configurations against sign-off at ss and ff (14 comparisons, 0 failed), within 0.0015 ns on the five worst paths.

Not run again: power while the loops track, the reset tree, gating, band-area
and pin table reports, pictures, the lockstep long sets, the sequential proof
and the grade's unit proof. ``make lockstep``, ``lockstep-fault``,
``lockstep-fast`` and ``lockstep-fast-fault`` passed on the mended RTL (4
seeds each, every fault caught by all 4), and CI (``.ci/run`` on a clean
clone with an empty HOME) passed on 3800c0a.
