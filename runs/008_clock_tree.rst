Run 008: a planned clock tree
=============================

Until this run the tree was the builder's default, with no setting in the
flow. We replaced it with the plan in the specification (Floorplan, Clock
tree): a ``clkbuf_16`` root, clock cells only, a ``clkbuf_4`` in front of each
of the sixteen macro clock pins, a trunk on met3 and met4 under a rule of
twice the width and spacing, rounds of evening out by skew, and the clock
gates' test enables taken from the nearest scan enable buffer. Both revisions
were rebuilt to GDS from the worktree on top of commit 4b33b25 (router DRC 0
on both) and judged by the quick sign-off::

    make gds
    make gds checks BUILD=build/final_rev DESIGN_JSON=designs/cpa_engine_norm.json \
        SIGNOFF_CONFIG=signoff/cpa_engine_norm.toml MAX_UTILIZATION=48
    signoff run signoff/cpa_engine.toml --only slack,clocks,electrical --out OUT
    signoff run signoff/cpa_engine_norm.toml --only slack,clocks,electrical --out OUT

The before figures come from the same command on the run 005 layouts.

Cause and fix
-------------

The stock tree reached the macros through leaf buffers of size 2 to 6 that each
drove one macro pin over a wire of up to 158 um into a channel. Those wires
moved after routing, so the sixteen macro pins spread over 251 ps at ss and a
macro sat up to 176 ps from its own registers (run 005). A ``clkbuf_4`` within
about 20 um of every pin took the macro spread to 148 ps (base) and 144 ps
(final revision).

Three tries failed on the way:

- Clock cells, the macro drivers and the trunk rule alone: the tree moved the drain's
  buffer gate from the band into the gap between the macro rows, over 1 mm
  from the scan enable buffer that drives its ``SCE``. Sign-off's electrical
  check failed on it::

      fail slew/func/ss_100C_1v60: 8 pins over; worst u_drain.u_buffer_gate.u_cell/SCE 0.6513 ns (at most 0.5)

- Keeping each gate within 250 um of that buffer instead: the gated branch
  then had to climb from the band, the latency rose to 2.98 ns and setup fell
  to +0.316 ns (rate loop, psi_err to g_inc). The fix that stayed lets the
  gate move and hands its ``SCE`` to the nearest scan enable buffer (29 um
  away on the base, 11 um on the final revision).
- Inverters and plain buffers beside the clock cells gave 0.1 ns less latency,
  but 130 ps of clock slew at typical and a slew miss on an SRAM address
  driver's input after routing.

On the final revision the first tree left one branch late (216 ps of estimated
skew, against 78 ps on the base); ``repair_clock_tree -no_timing`` changed 136
cells and brought the estimated register spread to 157 ps. It changes nothing on the base.

Figures
-------

Latency is the mean arrival at the ``clk`` registers and skew the spread over
them, both as sign-off reports them. Group spreads are max minus min of the
arrivals at the group's clock pins, measured with the sign-off parasitics (the
groups as in the specification). The macro pair is the worst macro pin
against its own registers from the project's clock check. Clock power is the
Clock group of ``report_power`` at the clock's own activity.

=================================== =============== =============== =============== ===============
figure                              base, run 005   base, run 008   final, run 005  final, run 008
=================================== =============== =============== =============== ===============
latency ss, ff (ns)                 2.702, 1.015    2.737, 1.063    2.492, 0.941    2.761, 1.073
skew, all registers, ss (ps)        230             188             193             273
spread ss / ff (ps): macro pins     251 / 107       148 / 50        243 / 108       144 / 59
write registers                     140 / 91        187 / 67        145 / 80        167 / 66
read registers                      205 / 82        186 / 63        175 / 61        176 / 71
port registers                      164 / 81        181 / 54        174 / 83        272 / 95
loop registers                      104 / 61        142 / 57        70 / 33         120 / 58
host_clk                            10 / 6          16 / 12         10 / 8          10 / 7
macro pair ss / ff (ps)             176 / 72        135 / 67        145 / 67        227 / 68
port skew, sign-off (ps)            165             106             143             209
clock slew at typical (ps)          110             105             105             114
tree cells, macro drivers           454, 0          301, 16         363, 0          418, 16
clock power ss, ff (mW)             6.92, 9.65      6.78, 9.51      7.04, 9.85      6.94, 9.71
setup, func, ss (ns)                +0.722          +0.808          +0.560          +0.673
setup, shift, ss (ns)               +5.919          +5.248          +5.228          +5.189
hold, func, ff (ns)                 +0.132          +0.125          +0.132          +0.134
hold, shift, ff (ns)                +0.132          +0.125          +0.132          +0.134
=================================== =============== =============== =============== ===============

All three checks (slack, clocks, electrical) passed on both layouts, and
``make checks`` passed on both: the chains shift, no control output is unknown
after reset, and the project's clock check stays inside its 500 ps. Shift-mode
hold at ff, with scan_en now timed as an input, holds at +0.125 ns (base) and
+0.134 ns (final revision). The trunk is 73 nets and 26.0 mm of met3 and met4
on the base, 69 nets and 28.3 mm on the final revision.

Against the plan, latency, slew and the macro pins at ff are inside their
budgets on both revisions. So are the port registers, worst 113 ps (base) and
191 ps (final revision) from their mean at ss against 300 ps, and 27 ps and
68 ps at ff against 100 ps, and the loops, 142 ps and 120 ps at ss against
150 ps. The
final revision's overall skew and port spread rose, because the drain's
gated branch arrives late at ss only: the buffer gate takes 0.35 ns at ss and
0.10 ns at ff, more than the clock cells' ratio, and its 256 output buffer
registers, which are both port and read registers, end about 0.2 ns after the
mean at ss and 0.07 ns at ff.

Clock power and all figures through the macros rest on the SRAM's typical-only
view and are estimates. The macro's own clock pin power is in the Macro group
and did not change.

Not run
-------

- The whole sign-off. Only slack, clocks and electrical were run, one
  revision at a time.
- A fix for the late gated branch at ss, such as feeding the gate from one
  level higher in the tree.
- Several placement seeds. The builder's tree varies with small changes, and
  every figure here is from one run.
