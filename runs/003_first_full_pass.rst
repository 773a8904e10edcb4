Run 003: first full pass and whole sign-off run
===============================================

The base revision was taken from the netlist of run 001 through the clock
tree, routing and GDS in the first outline (``make gds``, layout of commit
8661ee8), and the whole sign-off command was run on it once with the
configuration of commit 1cd96ed::

    signoff run signoff/cpa_engine.toml --out build/so_full -j 8

Verdict: ``SIGNOFF FAIL cpa_engine (not signed off): 28 passed; failed:
electrical; open: record``, after 1,542 s (DRC took most of it).

Sign-off by check
-----------------

==================== ======== =====================================================
check                verdict  figure or note
==================== ======== =====================================================
lock, design, size   pass     28,204 synthesized cells (planned 72,000, locked)
bench, gatesim       pass     16 of 16, 24 of 24 items; points_per_kcycle 1000
coverage, mutants    pass     100% lines, 99.1% branches; 27 of 30 and 20 of 20
structure, crossings pass     3,512 crossings searched, 8 of 8 items
equiv, rtl           pass     rtl: 783 of 11,830 points rest on 20,000 random cycles
slack                pass     setup +0.78 ns (func, ss), hold +0.108 ns (ff)
electrical           **fail** slew: 309 scan enable pins over 0.5 ns, worst 0.74 ns
clocks, sdc          pass     latency 2.43 ns at ss, skew 0.24 ns, port skew 0.13 ns
constrained          pass     resets timed by set_max_delay alone (noted)
placement, macros    pass     41,134 placed cells, cell area 387,250 um2
routing, antenna     pass     0 router violations, 2.08 m of wire
power, ir            pass     125.3 mW (81.4 mW in the macros), 0.84 mV, 0.05%
drc, lvs             pass     0 markers; LVS 10 of 10 (SRAMs as black boxes)
goals                pass     bench_points_per_kcycle = 1000
record               open     runs/signoff.csv has no recorded run yet
==================== ======== =====================================================

Power and IR drop rest on the SRAM's typical-only Liberty and the 6 mW per
macro of the specification, so they are estimates. The IR figure feeds each
rail over its twelve met5 straps, which the chip grid joins.

Worst paths by mode and corner
------------------------------

====== ============ ====== ========= ====================================================
mode   corner       check  slack     path
====== ============ ====== ========= ====================================================
func   ss_100C_1v60 setup  +0.783    u_farrow.g_cubic.f3[0][0] to f4[0][17]
func   ff_n40C_1v95 setup  +5.006    u_sram_p0_q_hi.u_macro to u_accumulator.read_data[117]
func   ss_100C_1v60 hold   +0.507    tone_b[4] to u_rate_loop.b_q[4]
func   ff_n40C_1v95 hold   +0.108    tone_b[4] to u_rate_loop.b_q[4]
shift  ss_100C_1v60 setup  +5.469    u_reg_port.addr_hold[7] to u_reg_bank.carrier_inc[22]
shift  ff_n40C_1v95 hold   +0.108    tone_b[4] to u_rate_loop.b_q[4]
====== ============ ====== ========= ====================================================

The worst setup path is one Horner product of the resampler, which has about
6% of the period to spare. The worst hold path is a tone input with no delay
against a propagated clock, which hold repair padded.

Congestion
----------

Global routing ended with 610 tracks of overflow on 492 edges before its
incremental passes, in the gap between the macro rows where the middle
channels meet it, and 21 after them. Detailed routing ended with 0
violations. A global router's overflow map models local routing resources
only roughly ("GLARE: Global and Local Wiring Aware Routability Evaluation",
abstract), so the detailed router's result decided here. The outline derived
at freeze narrows the channels, so these junctions are to be watched there.

Project's own checks
--------------------

``make checks`` on the same layout: the scan shift simulation passes through
all nine chains (460, 460, 460, 460, 460, 460, 460, 461 and 80 flops) at
40 ns; the clock spread at the port registers is at most 79 ps from the mean
(ss) and at the macros 115 ps; outline, pins, layers and chains pass. The
four-state reset simulation fails: scan_out[0], [3], [5], [7] and [8] stay
unknown after reset, because those chains end on flops without reset (read
data registers and the host holds).

Not run
-------

- Timing of the final revision, and any layout of it.
- DRC of the SRAM interiors (black boxes, the kit's cells).

Fixes that follow
-----------------

- The scan enable tree is rebuilt to meet 0.5 ns (electrical).
- The chains are made to end on flops with reset (four-state check).
