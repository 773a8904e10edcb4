Run 018: the clock skew of release 1.1
======================================

Release 1.1 raised the clock skew of ``clk`` at ss_100C_1v60 from 0.13 to
0.30 ns in the base and from 0.15 to 0.33 ns in the final revision (runs 013
and 015). The figure is sign-off's ``clock_skew_ns``: the latest minus the
earliest latency over every register clock pin on ``clk``, each latency taken
midway between early and late with the 5% derates. Macro pins and clock gates
are left out of it, and the spare flops are counted like any other register.
The project's clock check measures only the port registers and the macros
against their own registers, and it passed on every layout of this run.

We read the latency of every ``clk`` sink on the release layouts (run 017),
on the release 1.0 layouts rebuilt from tag v1.0, and on trial layouts of
v1.1. Parasitics were extracted from each DEF with the kit's maximum RC rules,
as sign-off extracts them, and the timer was then run on the routed database.
On the release layouts this gives sign-off's figures to within 1 ps, and the
rebuilt 1.0 layouts gave run 013's 0.129 and 0.145 ns.

Cause
-----

The earliest sinks are spare flops in the groups that stand beside the upper
macros' read clock drivers. Without the spare flops, the skew of the release
layouts is 0.185 ns (base) and 0.089 ns (final revision). The flops of the
band's groups, and of the two channel groups just above the band, lie inside
the functional registers' range. Sign-off's own sink list on the base shows
the two ends::

    sink  clk  spare_g46_ff1/CLK                          2.149674
    sink  clk  u_accumulator.a5_sum_i[4]$_DFF_PP0_/CLK    2.451678

Each of these groups hangs on the tree buffer that feeds the macro clock
drivers next to it, through leaf buffers that drive one to four spare flops
and nothing else. On the base, ``clkbuf_leaf_14_clk`` (a clkbuf_16 at 1,946,
1,025 um, in the gap between the macro rows) drives the drivers of
``u_sram_p0_q_hi`` and ``u_sram_p0_q_lo`` and two clkbuf_8 leaves that carry
the four flops of ``spare_g46``. The channel groups have ten such leaves on
the base and eleven on the final revision. On the base the
channel flops are 8 cells deep, like the ungated registers. On the final
revision five of them are 8 deep, against 9 and 10 for every functional
register, and ``spare_g49`` is split between two leaves: one flop on the
branch of the north macro's driver at 2.670 ns, and three on another leaf at
2.856 ns.

When the tree was built these flops were balanced with the rest. With
placement estimates on the database after clock tree synthesis,
``spare_g46_ff1`` arrives at 2.195 ns, and the functional registers at
2.203 ns on average. Routing then pulls the two regions apart. Each tree stage
in the band came out 12 ps (leaves) to 25 ps (trunk) slower than estimated.
Each trunk stage above the band came out 34 ps faster, and these are the long
met3 and met4 runs under ``CLOCK_TRUNK`` up the channels and along the gap.
The band's sinks gained 125 ps on average and the flops in the gap 5 ps. The
estimate does not change when the trunk rule is taken off, and the rule is put
on only after the tree and its balance pass anyway. The balance pass kept the
builder's own skew (146 ps on the base, 120 ps on the final revision). Release
1.0 has the same offset (trunk stages above the band 36 ps faster, band stages
13 to 26 ps slower), but there only macro pins hang on those branches, and
the figure leaves them out.

================================ ============ ============ ============ ============
figure at ss (ns)                base, 1.0    base, 1.1    final, 1.0   final, 1.1
================================ ============ ============ ============ ============
skew, sign-off                   0.129        0.302        0.145        0.325
earliest register                2.408        2.150        2.764        2.670
                                              (spare g46)               (spare g49)
earliest functional register     2.408        2.267        2.764        2.905
latest register                  2.537        2.452        2.909        2.995
skew without spare flops         0.129        0.185        0.145        0.089
mean latency                     2.477        2.327        2.812        2.944
tree cells, gates and drivers    365          431          429          311
skew estimated at CTS            0.107        0.146        0.074        0.120
================================ ============ ============ ============ ============

Trials
------

We ran v1.1 in a worktree with the spare script changed so that a flop's
``CLK`` went to its group's tie net, once for every group and once for the
eight channel groups alone. Each trial ran with the flow's own placement and
with the placer's seed set to 2 and to 3. Release 1.0 was rebuilt with the
same seeds.

================================== ===================== =====================
skew at ss (ns), three placements  base                  final revision
================================== ===================== =====================
release 1.0                        0.129, 0.112, 0.093   0.145, 0.168, 0.113
release 1.1, flops on the tree     0.302, 0.293, 0.356   0.325, 0.397, 0.299
channel groups' flops off          0.125, 0.189, 0.136   0.232, 0.186, 0.156
every spare flop off               0.107, 0.174, 0.187   0.103, 0.228, 0.236
================================== ===================== =====================

With the flops on the tree, a channel group's flop came first in all six
layouts, 86 to 238 ps ahead of the earliest functional register. Taking the
channel groups' flops off removes that lead. Taking the band's flops off as
well gains nothing more, and with them on the tree the functional registers
spread over 0.089 to 0.213 ns, against 0.103 to 0.236 ns with every flop off.

Sign-off (``--only constrained,clocks,slack,electrical``) passed on the first
layout of each trial (the lines below are the final revision's with the
channel flops off). A flop with its clock pin tied low is listed as tied and
unclocked, and neither the clock nor the constraint check objects to it::

    PASS  slack        42 of 42 items passed, 85 s
    PASS  electrical   19 of 19 items passed, 85 s
    PASS  constrained  19 of 19 items passed, 151 s
    PASS  clocks       16 of 16 items passed, 151 s

============================= =============== =============== =============== ===============
sign-off figure at ss         base, channel   base, every     final, channel  final, every
                              flops off       flop off        flops off       flop off
============================= =============== =============== =============== ===============
clock skew (ns)               0.125           0.108           0.232           0.103
clock latency (ns)            2.30            2.52            2.41            2.83
setup slack (ns)              +0.406          +0.420          +0.790          +0.602
hold slack (ns)               +0.122          +0.147          +0.112          +0.114
port skew (ns)                0.085           0.059           0.143           0.061
============================= =============== =============== =============== ===============

Two tree settings were also tried, and neither is worth taking. The balance
pass with a skew bound of 0.1 ns, run again on the routed base with
extraction, took the skew from 0.302 to 0.261 ns: it left ``spare_g45``
first, made the north group ``spare_g50`` last at 2.589 ns and raised the
clock slew at ss to about 200 ps. A skew bound of 80 ps on the tree builder,
with the channel flops off, gave 0.168 ns on the final revision in place of
0.232 ns, but at 3.19 ns of latency in place of 2.41 ns, with 453 tree cells.

Fix
---

Release 1.1's base and final revisions stay as they are, because their
layouts are released. In the low-power revision every spare group's flops sit
behind a clock gate of the group whose enable is tied low (specification,
Power). Its output is constant, so the flops leave the skew as tied ones do,
and the tree ends on the gate beside the group. The channel groups' lead
therefore does not occur there. An ECO that takes a spare flop in that
revision opens the gate in metal, and the group's flops then arrive a gate
delay, about 0.3 ns at ss, after their leaf. A fix that uses them must allow
for that in its paths out of the new registers.

Keeping the channel groups' flops off the tree, with their clock on the tie
net, would serve the released revisions as well. It needs the target check
to accept such a flop, the ECO script to join its clock to the macro driver's
net before it stitches the flop, and the Spare cells section to say which
flops are on the tree. We leave that to the next change of those revisions.

Without the spare flops on the tree, the low-power revision's release layout
has a skew of 0.19 ns at ss (run 020), against 0.33 ns in the final revision.
That is still above release 1.0's 0.15 ns. In six of the twelve trial
layouts above, with the spare flops off, the latest register was behind
``u_reg_bank.u_config_gate`` or ``g_normalizer.u_normalizer.u_measure_gate``,
the late gated branch left open in run 008, and the low-power revision adds
gates for the SRAM ports and the held register groups. Its own sinks were
not traced. Every clock check passes, and the port registers stay within
their budgets.

Not run
-------

- The whole sign-off on any trial layout. The structure check ran only on the
  base layout with every flop off. The project's checks did not run on the
  trial layouts, and the target check would fail there by its present rule.
- An ECO on a layout with the channel flops off.
- More than three placements. Without the spare flops, the skew changes by up
  to 0.13 ns from one placement to the next.
- The fast corner. The SRAM has a typical view only, so every figure through
  the macros is an estimate.
