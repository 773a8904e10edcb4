Run 024: the 90 MHz grade
=========================

The 90 MHz grade (``REVISION=fast``) is the low-power revision with its
NORM_PEAK pair ECO, laid out anew with ``clk`` at 11.111 ns in the same
outline and pins (specification, 90 MHz grade). Runs 024b to 024e were made
in an earlier session on a build machine that was replaced before they
landed; their figures below are those read from the runs at the time, and
their reports were not kept. Runs 024a and 024f to 024h were made again, or
first, from the commits named, and their excerpts are in
``runs/024_fast_paths.txt`` and ``runs/024_fast_congestion.txt``.

024a: profile of the low-power ECO at 11.111 ns
-----------------------------------------------

``make REVISION=final_lp_eco profile PROFILE_SDC=constraints/func_fast.sdc``
(commit 6cbf287) on the release 1.3 layout, built again from a clean
checkout: 941 failing end points at ss, the worst -1.850 ns, in the rate
loop (334), resampler (171), accumulator (84), normalizer (79), carrier loop
(71), half-band (54), register bank (48), mixer (42), carrier NCO (31),
ports (17) and drain (10). The worst groups are ripple-carry chains of 10 to
14 full adders at 0.76 to 0.98 ns a carry. The same figures were read in the
earlier session.

024b to 024e: the first layouts
-------------------------------

All four synthesize the unchanged RTL at 11.111 ns at high effort (32,208
cells; the estimate misses the clock by 0.01 ns on the reset path alone)
and lay it out with the low-power revision's flow at 11.111 ns.

====== ============================================ ======================================================
run    settings                                     result
====== ============================================ ======================================================
024b   the low-power flow as it is                  setup at ss +0.119 ns, hold at ff +0.128 ns; clock
                                                    latency 3.23 ns, skew 0.35 ns; ``electrical`` fails on
                                                    ``rst_n``, whose port drove its loads unbuffered; band
                                                    72.4%
024c   ``rst_n`` buffered before placement          slack, electrical, clocks, power, routing, IR and
       (``flow/global_place_pre_fast.tcl``),        antenna pass: 103.93 mW, setup +0.305 ns, hold +0.118
       downsizing margin 0.25 ns                    ns, IR drop 0.31%; band 70.9%
024d   row gap 41.4 um, downsizing margin 0.2 ns    band 68.3%; pdngen dropped the VDD strap of the gap,
                                                    which overlapped the upper row's VSS strap
024e   the gap's strap moved to 9.75 um above the   band 68.04%; global route overflow 7 tracks on 7 gcell
       lower row, slack spent for area, setup       edges; detailed route clean
       repair margin 0.1 ns
====== ============================================ ======================================================

024f: the narrow row gap, built again
-------------------------------------

024e with a hold repair margin of 0.1 ns (commit ba2ef26): band 68.3%,
global route overflow 3, setup at ss +0.239 ns, hold at ff +0.105 ns,
``slack``, ``electrical``, ``clocks`` and ``routing`` pass. The LEF
comparison with the base abstract fails on the supply pins: the lower row's
VSS and VDD straps and the gap's VDD strap moved with the row (318.00 to
331.80, 993.40 to 1007.20 and 1028.50 to 1031.75 um). The chip joins its grid
to these straps, and the narrow gap still left the band over 68%, so the
grade went back to the other revisions' floorplan.

024g: the low-power floorplan again
-----------------------------------

The other revisions' row gap of 55.2 um and their straps, with slack spent
for area, a hold repair margin of 0.1 ns, downsizing at 0.2 ns and no setup
repair margin (commit 6cbf287). Every check of sign-off's configuration
passed but two: ``faults``, whose spare flop fault ran the whole target
check, which fails on the band (fixed in 2761f63 by judging the spare
groups alone), and ``record``, which only a release run writes. Setup at ss
+0.166 ns, hold at ff +0.098 ns, 103.48 mW at the workload, IR drop 0.30%,
clock latency 2.77 ns and skew 0.24 ns. The band holds 70.3%, and global
routing ends with 2 tracks over on 2 gcell edges, all with free tracks.
Coverage, mutants (27 of 30), the gate-level runs and both equivalence
checks pass as in the low-power ECO. While the loops track the layout drew
119.1 mW (``make power-figures``).

The hand-off views of this layout, timed with the flow's own extraction at
ss, gave -0.089 ns on the half-band's ``hb_p4`` to ``hb_sum`` and -0.011 ns
on the rate loop's ``psi_err`` to ``period``, against sign-off's +0.166 ns.
A trial with downsizing at 0.1 ns left the band at 70.2%, so downsizing is
not where the band's area lies.

024h: a setup margin for the hand-off views
-------------------------------------------

024g with a setup repair margin of 0.25 ns and downsizing at 0.3 ns, so
that the repairs keep their margin (commit 6c1a04b): setup at ss
+0.355 ns by sign-off and +0.161 ns by the views, hold at ff +0.087 ns by
sign-off, 104.26 mW at the workload, IR drop 0.30% (VSS) and 0.25% (VDD),
clock latency 2.93 ns, skew 0.32 ns, port skew 0.20 ns. The band holds
70.6%. Global routing ends with 3 tracks over on 3
gcell edges, all with free tracks, and detailed routing is clean. Reset
tree insertion at ss is 2.60 to 3.04 ns, and the gating report passes on 95
gates in both modes at ss and ff. While the loops track the layout draws
120.1 mW, over the goal that holds at the workload (figure only; the run's
host clock is 19.51 ns, which sign-off's power check fails against 20 ns).
Sign-off's whole configuration passed 31 checks, with ``rebuilt`` and
``levels`` not applicable and ``record`` failing, since only a release run
writes the record: coverage 859 of 860 lines and 332 of 335 branches,
mutants 27 of 30, all five planted faults seen, every gate-level run, both
equivalence checks, DRC and LVS.

The long lockstep set (``make lockstep-fast-long``, commit 6c1a04b) passed:
16 seeds of 10 M core cycles and four more with unknown values read as ones.

The grade's RTL was not changed: the synthesis at 11.111 ns met the clock
with the adders mapped for delay (2,428 full adders against 2,953), and the
RTL fixes of the plan stay in hand.
