Run 012: the closure changes together
=====================================

Runs 007 and 008 were made side by side, each on the scripts of commit
4b33b25: the gap blockages and layer adjustments in one, the planned clock
tree in the other. Run 009 then showed that the IR figure rested on a feed
that the chip cannot give. This run puts the three together and judges them
before the release run.

Power feed
----------

Sign-off feeds a block over its pins on their highest layer, so run 005 fed
each rail along the whole length of its met5 straps. met5 is the kit's top
metal, so the chip can join those straps only where they meet the west and
east edges of the core. Fed at the 28 strap ends alone, the 1.6 um straps
dropped 50.6 mV (2.81%) on the base and left the chip grid 3.4 mV of the 3%.
A 1.6 um strap across the core is about 1,330 squares at 0.0285 ohm a square,
about 38 ohm end to end.

The band straps and the straps on the SRAM rails are now 20 um wide (about 55
squares to the middle of the core). Over each row, the strap on the lower VSS
rail reaches down into the gap below the row and the strap on the upper VDD
rail reaches down over the macro, which has no met5. met5 carries no signal
and the met4 straps did not move. The grid generator also places straps
between the rows and above the upper row that the script does not ask for, as
it did before this change; they end short of the core edges, so the chip does
not feed them, and their origin was not traced. Both configurations now give
sign-off the 28 strap ends as ``[power] sources``, printed by
``scripts/met5_straps.py --sources`` from the routed DEF. A first trial of the
base with the new grid (commit 6a241a3) read 9.6 mV (0.54%) fed at the ends.

Scan enable hold
----------------

A whole sign-off of commit aaa9815 (clock tree and grid, not yet the gap
blockages) from a clean checkout passed every check of the final revision but
``record``, and failed ``slack`` on the base in shift mode::

    fail hold/shift/tt_025C_1v80: -0.10209 ns (at least 0), scan_en to u_drain.buffer_data[191]$_DFFE_PP_/SCE; 73 of 11998 endpoints miss, by 4.155 ns in all
    fail hold/shift/ff_n40C_1v95: -0.051101 ns (at least 0), scan_en to u_accumulator.read_data[210]$_DFF_P_/SCE; 55 of 11998 endpoints miss, by 0.9684 ns in all

Every failing path started at ``scan_en`` as an input clocked by
``host_clk``: shift mode gave the port a budget against both clocks, so its
arrival counted from the host tree's registers (0.31 ns at ff) reached core
registers clocked at 1.18 ns. Both shift clocks run in phase, so the port is
now timed against ``clk`` alone (commit 4f0b653), which also reaches the
``host_clk`` registers of chain 8 after their own clock. ``record`` failed on
figures that this work moved on purpose (timed endpoints, exceptions, wire
length); the release run records them again.

Figures
-------

Both revisions were built from commit 4f0b653 (``make -j 2 layout-base
layout-final``) and judged by ``signoff run ... --only
slack,clocks,electrical,ir,power`` (and ``frozen`` on the final revision),
which passed on both.

=================================== ================ ================
figure                              base             final revision
=================================== ================ ================
global route overflow, before       6 tracks         21 tracks
after the incremental passes        3 tracks         13 tracks
router DRC violations               0                0
setup slack, func, ss_100C_1v60     +0.368 ns        +0.660 ns
setup slack, shift, ss_100C_1v60    +5.379 ns        +5.752 ns
hold slack, worst (ff, both modes)  +0.143 ns        +0.125 ns
clock latency, skew (ss)            2.48 ns, 0.13 ns 2.81 ns, 0.15 ns
port skew                           0.069 ns         0.097 ns
static IR drop, fed at strap ends   8.0 mV, 0.45%    8.0 mV, 0.44%
power (macros 81.4 mW)              125.8 mW         127.8 mW
frozen (outline, pins, pin order)   --               pass
=================================== ================ ================

The base's worst setup path is now inside the resampler's cubic
(``u_farrow.g_cubic.mu_d4[2]`` to ``f5[0][6]``). With the gaps blocked, the
logic that had sat in them moved into the band, and the band's paths are
longer: run 007 read +0.79 ns with the stock tree, run 008 +0.81 ns with the
planned tree and the old placement, and the two together +0.37 ns. It is
met, with no repair margin asked for.

Overflow is not zero after the incremental passes. What is left lies in the
band beside the met4 strap pairs, whose stacked vias to every rail take about
half of met3 in their gcell columns (run 007). Detailed routing cleared it
in both revisions, so the release goes ahead on these layouts, and the item
stays open with these figures.

Power, IR drop and every timing path through a macro rest on the SRAM's
typical-only view and the specification's 6 mW per macro, so they are
estimates.

Not run
-------

- The whole sign-off of these layouts; the release run makes it.
- A change to the band's met4 straps to clear the last overflow.
