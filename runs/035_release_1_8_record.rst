Run 035: release 1.8 record, the run view's sixth mend on all seven configurations
===================================================================================

Release 1.7's run view assumed a run at every take and learned that a
boundary had started none only from the run control's report, eight edges
after the take (ten in the final revisions). A loop reset's wrap that reached
the grid before that report was counted as a fall of the assumed run and
reached the idle run control untagged, so it started no run and dropped none
(design review F4). This run lays out all seven configurations again with the
mend and signs them off.

Changes since run 034
---------------------

RTL (commit 617f9f7). A wrap that the view counts as a fall while its newest
take is unreported is an open fall. The run control takes the wrap after a
boundary that started no run as a boundary, and that boundary's report turns
the open fall into the view's take. The change is the same in ``rtl/``,
``rtl/lp/`` and ``rtl/fast/`` and in the model. The new bench runs
``loop_reset_idle`` and ``final/loop_reset_idle`` fail on the RTL of commit
0db7664 (the base bench reads wrong sums from page 2's first beat at cycle
1,156) and pass on the mended RTL of every configuration. The model test of
a loop reset behind a boundary that drops its run (six cases) fails on the
model before the mend, where DROPPED_COUNT reads 1 for 2. The locked cases
and every other generated case regenerate byte for byte.

Sign-off's bench (commit f89ffb9). Sign-off's mutation check of the mended
RTL, with the twelve locked runs alone, left the run view's new logic
untested in the base, final, low-power and first-ECO configurations (25 of 30
caught against the bar of 26). Those four configurations now list the added
runs as an ``[[extra_bench]]`` of the same bench top, which coverage and
mutants count, though a release does not. The low-power ECO, the grade and
the wide derivative play ``final/loop_reset_idle`` after ``final/min_window``
in their own bench.

ECO route (commit d563158). On the mended final layout the first ECO's
detailed route left a ring of wire on ``reset_core_0_21_net`` that the
router's finish could not open, and the ECO stage stopped on that wiring
fault. The ECO route now removes and routes again, once, the wires of every
net that the wiring check names. The second route left no fault.

First ECO's change (commit 73937ef). The mend renumbered the final netlist's
synthesized nets, and the change's ``_05548_``, which G_NEXT_PEAK's load
enable read, had become another net. The first make built the ECO on it, and
sign-off failed it (see below). The load of g_next is now ``_05301_``, and
the change stops unless the named net comes from a cell that reads
``divide_busy``: on this final layout the guard passes on ``_05301_`` and
stops on ``_05548_``.

First ECO's decode (commit 4affde3). With the right net the rebuilt first
ECO still failed sign-off's electrical check: 5 pins at up to 0.949 ns of
slew at ss on ``addr_hold[6]``'s net. On the mended final layout the held
address bits lie up to 220 um apart, and the decode's first three gates
stood by ``addr_hold[4]``, so that bit 6's drive-1 flop reached its gate
through a spare ``buf_8`` 218 um away. Placed at the centre of their inputs
the gates left 0.506 ns; with the nand of bits 6 and 4 by bit 6 as well, the
check passed.

Low-power spare fault (commit df984a7). The low-power layout's band came to
70.0% (below), so the ``spare_flop_off_its_gate`` fault's command, ``make
own-targets``, failed without the fault too, and sign-off's ``faults`` check
stopped on it. The command now judges the spare groups alone, as the grade's
does.

Wide derivative's reset tree (commit c0a4a8d). The wide layout left one pin
over the slew limit at ss: ``reset_core_4_1/A`` at 0.534 ns, a ``buf_16``
that the reset tree's root, itself a ``buf_16``, drives 1,046 um away across
the lower outline. The grade's slew ECO stage now also runs on the wide
derivative's routed database, where it mends the reset tree's nets too and
gives a driver that is already the largest of its family a repeater halfway to
its loads. It inserted ``reset_core_root_1_repeater``; the pin went to 0.243
ns and setup WNS at ss stayed at 0.415 ns.

How the record was made
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
eba84b9 with an empty build folder. Its first attempt stopped at the first
ECO's wiring fault; with commits f89ffb9 and d563158 pulled into the clone,
the same make went on from the stages whose inputs had changed (the first
ECO, the low-power ECO and the grade's slew stage were laid out again; every
other stage was kept) and ran every configuration's views, checks and
sign-off and ``compare-views-all``. Four configurations passed. Then, with
commits up to 4affde3 pulled into the clone:

- the first ECO was laid out again, checked and signed off
  (``signoff run signoff/cpa_engine_norm_eco1.toml --record``), after two
  trials of its decode that sign-off's electrical check judged alone;
- the low-power revision was signed off again on the same layout
  (``signoff run signoff/cpa_engine_lp.toml --record``);
- the wide derivative was laid out again from synthesis, with the slew ECO
  stage, checked and signed off (``signoff run signoff/cpa_engine_wide.toml
  --record``), and ``make compare-views`` ran for the first ECO and the wide
  derivative.

``runs/035_signoff_excerpt.txt`` holds the sign-off summaries and
``runs/signoff.csv`` the recorded figures.

The last sign-off of each configuration::

    SIGNOFF PASS cpa_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-final-lp: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-final-lp-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpa_engine-fast: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS cpa_engine-wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================== ========= ======== ========= ====== ====== ========= =======================
configuration         setup ss  hold ff  power mW  band   cells  commit    project checks' misses
===================== ========= ======== ========= ====== ====== ========= =======================
base revision         +0.809    +0.137   127.92    63.7%  28140  d563158   none
final revision        +0.534    +0.134   128.45    66.0%  30288  d563158   none
first ECO             +0.534    +0.135   128.47    66.0%  30278  4affde3   none
low-power revision    +0.234    +0.122   93.95     70.0%  30794  8db4287   targets (band)
low-power ECO         +0.234    +0.127   93.98     70.1%  31036  d563158   targets (band)
90 MHz grade          +0.108    +0.121   102.29    67.7%  32843  d563158   none
wide derivative       +0.416    +0.141   95.71     55.5%  31036  8db4287   none
===================== ========= ======== ========= ====== ====== ========= =======================

- The first sign-offs of the first ECO (gatesim, equiv, rtl and electrical),
  the low-power revision (faults) and the wide derivative (electrical)
  failed for the reasons above; ``runs/035_signoff_excerpt.txt`` keeps their
  failed checks.
- The first ECO used 174 spares and changed the pins of 293 nets; sign-off
  finds no pin over the slew limit. The low-power ECO added 214 cells (33
  flops, 91 repair buffers) and resized 4 of them, and sign-off counts 375
  rerouted nets against 400.
- The grade's slew ECO stage found no clock pin over its aim and changed
  nothing. The wide derivative's stage inserted one repeater.
- Mutants survive as sign-off lists them: base 3, final 3, first ECO 3,
  low-power 4, low-power ECO 4, grade 4, wide 4.

Global routing after the incremental passes ends with 1 gcell edge over in
the base and final layouts, 6 in the low-power layout, 1 in the low-power ECO
and the grade and 2 in the wide derivative, each by one track. The first
ECO's incremental route gives no count after its passes. Sign-off's routing
check found no router violation in any layout. ``make compare-views-all`` in
the make timed the views of all seven configurations against sign-off at ss
and ff (14 comparisons, 0 failed), within 0.0053 ns on the five worst paths,
and ``make compare-views`` passed again for the first ECO (0.0011 ns) and the
wide derivative (0.0053 ns) on their final layouts.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on d563158 in
25 minutes, on c32a48e in 26 minutes and on c40fdc5 in 24 minutes.

Misses and what was not run
---------------------------

- The floorplan check gives the low-power revision's band 70.0% and its
  ECO's 70.1% against 68%, so both ``make checks`` end with exit 1; the
  grade's band came to 67.7% and passes. Against run 034 the low-power band
  holds 1.06 points more of logic that the repair after the tree rebuilt
  (1,146 cones against 600) and 1.01 points more of repair buffers
  (``make band-area``). Four trials of the low-power layout on the mended
  RTL did not bring it under 68%: downsizing at 0.1 ns of setup margin in
  place of 0.2 (557 um2 less, flow WNS 0.04 ns), slack spent for area as the
  grade does, in placement alone and in every stage (69.15% both, flow WNS
  0.06 ns), and power priced at a quarter of its area (69.32%, flow WNS 0.26
  ns). None was taken. A trial of the grade with
  its repair margin after the tree at 0.1 ns in place of 0.25 gave 68.5% on
  run 034's RTL and a flow WNS of -0.06 ns, and was not taken either.
- The release run with ``--release`` was not made, so no release after 1.6
  is tagged. Sign-off does not count an extra bench at a release, so the
  base, final, low-power and first-ECO configurations' mutation checks would
  then count the twelve locked runs alone (25 of 30 on the mended RTL).
- Not run again: power while the loops track, the reset tree, gating, the
  pin table, the lockstep long sets, the sequential proof and the grade's
  unit proof.
