cpa_engine integration notes
============================

``cpa_engine`` is a hard block with all of its pins on the south edge, to sit
beside the acquisition strip. Its revisions (base, final with centerburst
normalization, and the final one's low-power revision) share the outline, the
pin positions and the supply straps, so any of them can be dropped into the
same place in the chip.

We give each figure with the run that made it. Release 1.7 laid every
configuration out again with the mended RTL (run 032), and the README gives
that run's timing, power, IR drop and floorplan figures. The power, IR drop,
clock and reset figures below are those of the runs that they name, on the
layouts of releases 1.1 to 1.6, and were not measured again for release 1.7.

Outline and pins
----------------

The outline was fixed at RTL freeze from the base netlist at the plan's 43%
utilization (:doc:`specification`, Floorplan; run 004), and both revisions
use it unchanged.

- Die 2154.18 x 1795.20 um (1.2:1, long side south), core 10.12 10.88
  2144.06 1784.32.
- 218 pins on met2 at the south edge, 7.36 um apart (16 met2 tracks), west to
  east in the order of ``flow/pin_order.csv``: register port, tones,
  samples, ``clk`` and ``rst_n``, readout, scan. ``clk`` is at the middle of
  the edge, where its tree is rooted. The pin-order file is the single source
  for the pins and is written for the acquisition strip's order.
- Signals use met1 to met4. Only the supply straps lie on met5.

Power
-----

The supplies are VDD and VSS. The block's grid has vertical met4 straps over
the band and up the channels, and ends in horizontal met5 straps, which are
its supply pins. The met5 straps are 20 um wide, except the two above the
upper row:

================================= ===== ======================== ================
where                             net   centre y (um)            x extent (um)
================================= ===== ======================== ================
band, five pairs, pitch 55.20     VSS   34.68 + n x 55.20,       10.12 to 2144.06
                                        n = 0..4
                                  VDD   56.48 + n x 55.20        10.12 to 2144.06
SRAM row 1 (325.10 to 1008.20)    VSS   318.00 (lower rail)      10.12 to 2144.06
                                  VDD   993.40 (upper rail)      10.12 to 2144.06
between the rows                  VDD   1028.50                  10.12 to 2144.06
SRAM row 2 (1063.40 to 1746.50)   VSS   1056.30 (lower rail)     10.12 to 2144.06
                                  VDD   1731.70 (upper rail)     10.12 to 2144.06
above row 2, 10 um wide           VDD   1759.50                  10.12 to 2144.06
                                  VSS   1773.10                  10.12 to 2144.06
================================= ===== ======================== ================

Over each row, the VSS strap covers the SRAMs' lower VSS rail from below and
the VDD strap their upper VDD rail from inside the row (the SRAM has no
met5). The straps between the rows and above the upper row serve the met4 in
those gaps, which reaches no other met5 of its own net. The table is printed
by ``scripts/met5_straps.py`` from the routed DEF and is the same for both
revisions and the ECO. The notes that come with each revision's views carry the table of
that layout.

met5 is the top metal of the kit, so the chip cannot reach the block's straps
from above, and no chip wire on met5 can cross them. We therefore join the
chip grid to the block as follows:

- The chip's met5 grid stays outside the outline, except in line with the
  seventeen straps, which all run the full width of the core. There a chip
  strap of the same net and width, on the same centre line, continues from
  the west or the east edge for 10.12 um into the outline and overlaps the
  block's strap end. This is the only connection to the block's grid.
- The chip must not put any other met5 over the block. The abstract
  obstructs met5 over the whole outline, and a chip strap running across the
  block on the tracks of the block's straps would add nothing to them.
- The chip's met4 and the layers below stay outside the outline. A vertical
  met4 or met5 ring beside the west and east edges can gather the joins.

Static IR drop is limited to 3% per rail, 54.0 mV of 1.80 V, for the block and
the chip grid together, because their drops add. Sign-off feeds each rail at
its strap ends, 18 for VDD and 16 for VSS (``[power] sources`` in the sign-off
configurations), so the block's figure is its share with the chip's feed. The
block's share and what is left to the chip grid:

====================================================== ================ ================
static drop, worst rail (VSS)                          base             final revision
====================================================== ================ ================
block, fed at the 34 strap ends                        7.83 mV, 0.44%   7.83 mV, 0.43%
left to the chip grid up to the strap ends             46.17 mV, 2.56%  46.17 mV, 2.57%
====================================================== ================ ================

The figures are from the release 1.1 run (run 017); the ECO leaves the grid
and the final revision's figure as they are.

With the 1.6 um straps of run 005 the block took 50.6 mV (2.81%) fed at the
ends (run 009), because a 1.6 um met5 strap across the core is about 38 ohm
end to end; the 20 um straps are about 3 ohm (run 012). The figures rest on
the specification's 6 mW per SRAM and on the SRAMs' typical-only Liberty, so
they are estimates.

Clocks and resets
-----------------

============ ============== ============== ============================================
port         functional     shift          drives
============ ============== ============== ============================================
clk          13.333 ns      40 ns          every datapath register, the sixteen macro
                                           clock pins and scan chains 0 to 7
host_clk     20 ns          40 ns          the register port and scan chain 8
============ ============== ============== ============================================

The two clocks are asynchronous to each other. Every path between them runs
through a two-stage synchronizer or is held stable until a synchronized
handshake has been seen, and is bounded to one functional period of the
capturing clock with no hold check, in both modes. The shift constraints take
both clocks at 40 ns with their rising edges together, so the tester drives
them in phase.

``rst_n`` and ``host_rst_n`` are asserted asynchronously and released inside
the block through two-stage synchronizers in their own domain, so the chip
needs no reset synchronization of its own. Each reset port is timed to its
synchronizer within one period of its clock, with no hold check.
``host_rst_n`` must stay low for at least one ``host_clk`` cycle and four
``clk`` cycles, so that the core has dropped the acknowledge of an
interrupted transfer before the host side leaves reset. ``rst_n`` must stay
low for at least two ``host_clk`` cycles, so that a repeated read cannot
reload its data while the host side takes it. At the rated clocks these are
53.3 ns (44.4 ns in the 90 MHz grade) and 40 ns (:doc:`interface`, Resets).
A reset's assertion changes its domain's outputs at once, asynchronously to
their clock, so the receiver of each port must be reset with it or ignore the
port from the assertion on. In shift mode both resets are held high.

Port timing
-----------

Each port is timed against its own clock, and the budget counts from the
clock's mean arrival at the block's registers. Inputs are assumed driven by
``sky130_fd_sc_hd__buf_4``, and outputs load 10 fF. Every minimum delay is 0 ns.

====================================== ========= ========== ================ ================
ports                                  clock     modes      input delay, max output delay, max
====================================== ========= ========== ================ ================
tone_a, tone_b, adc_sample0/1          clk       both       5.3 ns
rd_ready                               clk       both       6.0 ns
rd_data, rd_valid, rd_last             clk       both                        6.0 ns
reg_req, reg_we, reg_addr, reg_wdata   host_clk  both       8.0 ns
reg_ack, reg_rdata                     host_clk  both                        9.0 ns
scan_in, scan_out [0..7]               clk       both       5.0 ns           5.0 ns
scan_in, scan_out [8]                  host_clk  both       5.0 ns           5.0 ns
scan_en                                clk       shift      10.0 ns
====================================== ========= ========== ================ ================

The project's constraints take the mean arrival from the sign-off
installation's helper, which the chip's tools do not have. The hand-off
constraints carry the same budgets as plain delays against the clock at its
port: the budget plus the arrival at the register nearest the mean for inputs,
and the budget less it for outputs, late for the maximum and early for the
minimum. The arrival differs between corners, so there is one file for each
mode and corner. Each file states the register and its arrivals in the comment
above the budgets. Every slack of the block, of the paths through the SRAMs and
of each port is the same under both sets of constraints at every mode and
corner (run 009).

Test
----

- ``scan_mode`` is a static test-mode pin. It is set high before the first
  shift and held there through the whole test, where it bypasses both reset
  synchronizers. It is low in functional mode. It is never timed: each mode
  holds it by case analysis.
- ``scan_en`` high shifts and low captures. In functional mode it is held low.
  In shift mode it is timed as an input against ``clk``. It may change from
  0 ns to 10 ns after the mean arrival of ``clk`` at the registers, so that
  the change between shift and capture is timed at every scan cell and clock
  gate. The registers of chain 8 see it against their own ``host_clk``,
  which shifts in phase with ``clk`` and reaches them earlier.
- In shift mode ``rst_n`` and ``host_rst_n`` are held high.
- Nine chains: ``scan_in[0..7]`` to ``scan_out[0..7]`` on ``clk``, and
  ``scan_in[8]`` to ``scan_out[8]`` on ``host_clk``. Every chain shifts at
  40 ns in the gate-level scan shift simulation of ``make checks``. Their
  lengths, from the stitch step and that simulation:

  ========== ========= ========== ================
  chain      clock     base       final revision
  ========== ========= ========== ================
  0 to 6     clk       460 each   489 each
  7          clk       461        490
  8          host_clk  80         80
  all        both      3,761      3,993
  ========== ========= ========== ================

- The SRAMs are not in the chains and have no built-in test here.

ECO of the final revision
-------------------------

The final revision has a first ECO, made in metal alone on its routed layout
of release 1.1 and signed off (run 016). It adds a read-only register
NORM_PEAK at 0x54, whose [15:0] hold the peak of \|I\| + \|Q\| that the gain
in NORM_GAIN was divided from, so that the host can judge the normalization
algorithm. It resets to 0, and reads 0 while the gain in use is the unity of
the run control. NORM_GAIN and NORM_PEAK are two transfers, so a host reads a
pair as NORM_PEAK, NORM_GAIN, NORM_PEAK and repeats while the two peaks
differ, within one interferogram. The base revision is unchanged, and 0x54
stays unlisted there.

- Cells. None is added, moved or resized, filler and taps included. The logic
  is built from the spare cells that both revisions carry (specification,
  Spare cells). The spare flops that it uses keep their place on the clock
  tree and join a scan chain of ``clk``.
- Layers. The base layers are unchanged. The ECO rewires met1 to met4 and their
  vias; met5, the supply grid and the pins are unchanged, so the abstract's
  outline, pins and supply straps equal the final revision's.
- Views. ``make REVISION=final_eco views`` writes the ECO'd set into
  ``build/final_eco/views/``, with the same files as the final revision's.
  A chip that has placed the final revision takes the ECO'd GDS, netlist,
  SPEF, timing models and constraints in place of the final revision's. The
  LEF's pins and straps are the same, and ``lef_compare.txt`` shows it, but
  its antenna figures follow the new wiring, so the chip's antenna check takes
  the ECO'd LEF.
- Make. The ECO is ``eco/norm_peak/``: ``change.patch`` (RTL, model,
  interface, specification and bench, applied to a copy in
  ``build/final_eco/src``) and ``change.tcl`` (the spare-cell logic, which
  ``flow/eco.tcl`` makes on the final revision's routed database). Its sign-off
  configuration is ``signoff/cpa_engine_norm_eco1.toml``.

Low-power revision
------------------

The low-power revision has the final revision's function at its ports, its
outline, pins, pin order and supply straps, and draws 93.3 mW at the
bench's workload against the final revision's 129.1 mW (run 020;
:doc:`specification`, Power). It takes the final revision's place in the
chip with its own views (``make REVISION=final_lp views``, in
``build/final_lp/views/``), whose ``lef_compare.txt`` shows the base's
outline, pins and straps. Its sign-off configuration is
``signoff/cpa_engine_lp.toml``.

- SRAM clocks. Each macro port's clock passes a clock gate beside the macro
  and runs only in cycles that select the port, and for one cycle after a
  write. Nothing changes at the block's ports. In shift mode ``scan_en``
  opens every gate, so the macros are clocked during shift as before. The
  macro clock pins' arrivals against the registers that feed and read them
  are in ``make gating-report``: at ff they lie within 89 ps of those
  registers, inside the clock plan's 200 ps (run 020).
- Clock gates. The revision has 35 integrated gates, against 3 in the final
  revision, on the SRAM ports, the read data and holding registers and the
  idle datapath stages, each with ``scan_en`` as its test enable, and one
  shut gate in each spare group. All of them are inside the block and
  timed by its sign-off.
- Power. The figure is sign-off's at the typical corner, from the bench's
  workload, which runs at the throughput target's operating point (one point
  a cycle, mu zero, grid gains and C_KI zero). At other settings the idle
  stages run, and at the ``final/registers`` run the low-power revision
  draws 86.2 mW against the final revision's 118.4 mW (run 020).
  Every figure adds the specification's 6 mW for each SRAM and rests on the
  SRAM's typical-only view, so it is an estimate.
- IR drop. With the new current distribution the block's static drop is
  5.07 mV (0.28%) on the worst rail, fed at the 34 strap ends as before,
  which leaves 48.9 mV of the 54.0 mV to the chip grid.
- Spare cells. The spare groups are as in the final revision, but each
  group's flops sit behind a gate held shut. An ECO that uses one opens the
  gate in metal, and the flop then arrives about 0.3 ns after its leaf.
- Release 1.1's ECO of NORM_PEAK is not in this revision. Its own
  functional ECO, below, adds the pair.

NORM_PEAK pair ECO of the low-power revision
--------------------------------------------

The ECO gives the low-power revision NORM_PEAK at 0x54, which reads the gain
in use in [27:16] and the peak that it was divided from in [15:0] (reset
0x04000000). Both fields load at the same core edge, so one read is a
matched pair (:doc:`interface`, in the ECO's patched copy, Reading the gain
and its peak). It is built as ``REVISION=final_lp_eco`` in
``build/final_lp_eco/``, from the low-power revision's routed database, and
its sign-off configuration is ``signoff/cpa_engine_lp_eco1.toml``.

- Chip. Outline, pins, pin order and supply straps are the low-power
  revision's, and every cell of that revision keeps its place. The ECO adds
  182 cells: 33 flops and two clock leaf buffers in the channel north of the
  band above the normalizer, and read terms and repeaters in the band (run
  022). The views are written again (``make REVISION=final_lp_eco views``),
  and the chip must take them, since the netlist, timing models, SPEF and
  antenna figures change.
- Host. A host reads the pair in one transfer. NORM_GAIN reads as before.
  The ID register is unchanged, so host software must know that it drives
  this layout to rely on the gain field. One read does not show the target
  behind the gain or whether the last window held a signal.
- Timing. Setup at ss and hold at ff are +0.535 and +0.111 ns. The clock skew
  at ss rose from 0.19 to 0.45 ns, because the new flops on the wrap clock
  hang behind a chained leaf buffer. Every clock check passes.
- Scan. The 33 flops joined chain 3, which holds 524 flops against 490 to 491
  in the other chains of ``clk``. The shift timing and the scan shift check
  pass.
- Power. At the bench's workload the ECO revision draws 93.35 mW, under the
  goal of 100.0 mW (run 023). While the loops track, with the rate loop
  closed on nonzero grid gains, C_KI nonzero and mu moving over the sustained
  stream, it draws 106.2 mW, over that figure. That is the tracking part of
  the ECO bench's run 7, measured by ``make power-figures``
  (``signoff/power/cpa_engine_lp_eco1_tracking.toml``). The goal is judged at
  the workload, and the chip's budget must allow for the tracking figure
  where the loops run. At ``final/registers`` the low-power revision draws
  86.2 mW and the final revision 118.4 mW (``make power-figures``). Every
  figure adds the specification's 6 mW for each SRAM, so it is an estimate.

90 MHz grade
------------

The 90 MHz grade is the low-power revision with its NORM_PEAK pair ECO, laid
out anew for ``clk`` at 11.111 ns (:doc:`specification`, 90 MHz grade). It
takes the same place in the chip: its abstract has the base's outline,
signal pins and supply pins shape for shape (``lef_compare.txt`` in its
views), and the pin order is the same. Its views are made by ``make
REVISION=fast views`` in ``build/fast/views/``, and its sign-off
configuration is ``signoff/cpa_engine_fast.toml``. Its function at the ports
is the low-power ECO's, cycle for cycle: no stage was added, and the
registers, NORM_PEAK and the ID register are the same.

What differs for the chip:

- Clock. ``clk`` runs at 11.111 ns (90 MHz) in the functional mode. The host
  clock stays at 20 ns and both shift clocks at 40 ns. The tree keeps the low-power revision's construction; at ss its
  latency is 2.98 ns and its skew 0.27 ns, against 2.96 and 0.45 ns in the
  low-power ECO, and the registers at the ports of ``clk`` lie within
  0.16 ns of their mean (run 028). The chip's clock source must meet the
  shorter period, and its tree must allow for the grade's own latency, which
  each corner's hand-off constraints state.
- Port timing. Every port keeps its budget in nanoseconds: 5.3 ns on
  ``adc_sample*`` and ``tone_*``, 6.0 ns on ``rd_*``, 8.0 and 9.0 ns on
  ``reg_*``, 5.0 ns on scan. Seen from outside, the chip's paths to and from
  the block have the time that they had at 75 MHz; the 2.222 ns came out of
  the block's side, where the input paths of ``clk`` now have 5.811 ns and
  the outputs 5.111 ns. The hand-off constraints of each corner carry the
  budgets against the grade's own clock arrivals, which differ from the
  low-power revision's.
- Power. At the bench's workload the grade draws 103.38 mW at 90 MHz,
  under its goal of 110.0 mW, against 93.35 mW for the low-power ECO at
  75 MHz (run 023). While the loops track it draws 118.6 mW (the
  tracking part of the bench's run 7, ``make power-figures``, with the host
  clock at 20.008 ns). The chip's supply must allow for the tracking figure
  where the loops run. Every figure adds the specification's 6 mW for each SRAM
  and rests on the SRAM's typical-only view, so it is an estimate. The grid
  and the supply straps are the other revisions', and the chip joins them
  as before.
- IR drop. The block's static drop at the workload is 6.19 mV (0.34%) on VSS
  and 0.28% on VDD, fed at the 34 strap ends as before, which leaves 47.8 mV
  of the 54.0 mV to the chip grid, against 48.9 mV with the low-power
  revision. The worst drop lies at a clock inverter in the middle channel
  between the SRAM columns.
- System. The ADC samples and both tones must come at 90 MHz, one of each a
  cycle, and the readout runs at up to 64 bits a cycle, 5.76 Gb/s. Every
  setting that counts cycles keeps its count, so it stands for a fifth less
  time: PERIOD_NOM, GRID_STEP and the window in cycles, and the loops' gains,
  whose bandwidths in hertz rise by 1.2 at the same settings. With records
  of up to 1,024 points at one point a cycle, the shortest interferogram
  period is 11.4 us in place of 13.7 us, so the combs' repetition rate
  difference may be up to 1.2 times as high. The host's register port is
  unchanged, but a register write takes about a fifth more core cycles to
  take effect, which the bench's cases allow for (:doc:`verification`,
  90 MHz grade).
- Spare cells. 60 groups (1,380 cells) against 57, because the groups follow
  the logic's cell count (:doc:`specification`, Spare cells), with each
  group's flops behind a gate held shut as in the low-power revision.
- Band density. The band holds 67.7% against the floorplan check's 68%
  (run 035), and the layout routes with no violation (:doc:`specification`,
  90 MHz grade).
- Hand-off parasitics. The views' SPEF is sign-off's extraction, and the
  views time the worst path at ss at +0.1406 ns against sign-off's +0.1408 ns.

Wide derivative
---------------

The wide derivative (``REVISION=wide``, :doc:`specification`, Wide
derivative) has the low-power ECO's function, ports, budgets and clocks in an
outline of its own, for a slot that is longer and lower. It is signed off in
release 1.6 (run 031), and its figures here come from that run. What differs
for the chip:

- Outline. Die 3117.88 x 1240.32 um (2.514:1, long side south), core 10.12
  10.88 3107.76 1229.44, the same area as the other revisions.
- Pins. The 218 pins keep the pin-order file's order on met2 at the south
  edge, 9.2 um (20 met2 tracks) apart, from x = 371.91 um to 2368.31 um, with
  ``clk`` at 1558.71 um. Pin n of the order file (counting from 0) lies at
  x = 371.91 + 9.2 n um. :doc:`tables/pins_wide` gives every pin's position,
  from the routed DEF by ``scripts/pin_table.py`` (``make pin-table``), which
  fails on a pin that is missing, off the south edge or out of order.
- Supply straps and feed points. 22 pairs of 20 um met5 straps run the full
  width of the core (x 10.12 to 3107.76 um), VSS centred at 34.68 + 55.2 n um
  and VDD at 56.48 + 55.2 n um, n = 0 to 21. The chip joins each strap at its
  west and east ends, 44 feed points a rail, as in the other revisions
  (Power, above). ``scripts/met5_straps.py --sources`` prints them.
- IR drop. The block's static drop at the workload is 2.30 mV (0.13%) on
  VDD and 2.28 mV (0.13%) on VSS (run 031), which leaves 51.7 mV of the
  54.0 mV (3% of 1.8 V) to the chip grid. It rests on the SRAM's
  typical-only view and the specification's 6 mW a macro, so it is an
  estimate.
- Clock. At ss sign-off's mean latency of ``clk`` is 2.84 ns, with a skew of
  0.29 ns over the registers; the port registers lie within 0.18 ns of one
  another (port skew, shift mode) and 0.15 ns in the functional mode, at a
  mean of 2.80 to 2.84 ns. The macros' clock pins arrive at 2.87 to 3.24 ns.
  The hand-off constraints of each corner state the arrivals.
- Reset. The core reset tree's insertion is 2.52 to 2.91 ns at ss and 0.87
  to 0.99 ns at ff; ``rst_n`` has an input buffer at the pin.
- Power. 94.03 mW at the workload (goal 100.0 mW), against 93.35 mW for the
  low-power ECO, and 106.9 mW while the loops track (106.2 mW), which the
  chip's budget must allow for, as for the low-power ECO.

Views
-----

``make views`` writes the hand-off views of the base revision into
``build/views/``, and the same target with the final revision's settings
(see the README) into ``build/final_rev/views/``. ``make signoff`` builds both
sets. Each set holds:

========================== ===========================================================
file                       contents
========================== ===========================================================
cpa_engine.gds             layout, with the SRAMs' GDS merged
cpa_engine.lef             abstract: outline, pins, met5 supply straps, obstructions
cpa_engine.v               scan-inserted gate netlist, without fill, tap and decap cells
cpa_engine.pg.v            the same with every cell and its supply connections
cpa_engine.CORNER.lib      timing model, one session for each corner
cpa_engine.CORNER.spef     extracted parasitics
cpa_engine.MODE.CORNER.sdc hand-off constraints of ``func`` and ``shift``
pin_order.csv              the south edge's pins, west to east
met5_straps.txt            the table of supply straps above
sdc_slacks.txt             slacks under the project's and the hand-off constraints
notes.rst                  the files, the clock arrivals and the estimates
========================== ===========================================================

The corners are ss_100C_1v60 (extracted with maximum RC), tt_025C_1v80
(nominal) and ff_n40C_1v95 (minimum). Each SPEF is extracted by OpenROAD from
the routed DEF with the kit's nominal cut resistances, as sign-off extracts
it, so the views time the block as sign-off does. ``make compare-views``
times the five worst setup paths at ss and hold paths at ff in both sessions
through the same pins and fails where they differ by more than 0.05 ns, and
``make signoff`` runs it for every revision. The views of release 1.4 and
earlier came from the router's own extraction, which gave short nets more
capacitance and timed the worst paths at ss 0.11 to 0.20 ns slower than
sign-off (run 026); their timing was pessimistic, and the chip should take
the views of release 1.5. The final revision's set also holds
``lef_compare.txt``: its abstract has the base's outline, signal pins and
supply pins, shape for shape, which ``scripts/compare_lef.py`` checks when the
views are made. The antenna figures of the pins differ, because they follow
each revision's own wiring, so each revision's LEF must be used for the chip's
antenna check.

The SRAM has a Liberty view at tt_025C_1v80 only, which the other corners use
with a 10% derate. These figures rest on it and are estimates:

- at ss_100C_1v60 and ff_n40C_1v95, every slack of a path through an SRAM pin.
  At ff_n40C_1v95 the block's worst setup path is one of them;
- the timing models' clock arrivals and arcs, only through the SRAMs' typical
  pin capacitance, since no port's worst path passes through an SRAM;
- power and static IR drop (Power, above), which also take the
  specification's 6 mW per SRAM.

The notes that come with each set list these figures for its own layout.
