Run 022: the NORM_PEAK pair ECO on the low-power revision
=========================================================

The ECO makes NORM_PEAK (0x54) read the gain in use in [27:16] beside the
peak behind it in [15:0], both loaded at one wrap edge, so that one read is a
matched pair (design review, E2). It is made in all layers on the low-power
revision's routed database of release 1.2, which the release build of run 023
made again byte for byte, by ``eco/norm_pair/eco.tcl``. The figures are from
the release build (commit ef5357c), and the trials before it on the same
database gave the same layout.

The change
----------

``eco/norm_pair/change.patch`` adds ``g_next_peak`` and ``gain_peak`` to the
low-power normalizer, on its measure and wrap clock gates, and the word 0x15
to the register bank's read mux. Synthesized again, the patched RTL has
30,959 cells and 4,039 registers, 33 more registers than the low-power
revision.

The stage simulates the patched netlist and the routed database on 16,384
random patterns from their shared leaves (ports, registers, clock gates and
macros), and a gate of a changed register's cone whose signature equals an
existing net's reuses that net. ``rdata_hold[31:28]`` turned out unchanged.
The flops' cones needed 37 new gates, and the existing load select of
``g_next`` was reused. Synthesis rebuilt the whole read mux, and a copy of
its cone would have added 361 gates. The new word only adds ones, so each of
the 28 bits is patched as D = D_old or (word 0x15 and the field), with one
a21o a bit and a decode of three gates. Nothing became dead, so the sweep
removed no cell. Sign-off's ``equiv`` proves the result against the
resynthesized netlist register by register.

Placement and room
------------------

The band held 67.757% at the start against the floorplan check's 68%, about
1,580 um2 of room. The 33 flops and the gates that feed only them (1,643 um2)
went into free rows of the channel just north of the band, above the
normalizer (x = 1,040 to 1,114 um). The read terms, their decode and the
repeaters took 703 um2 in the band. 250 fill cells gave way to new cells and
the rest went back under their own names. No spare cell was used, and every
start cell stayed locked.

Each new flop takes its clock from the nearest leaf driver of its gated
clock, or from one of two new leaf buffers (copies of the nearest leaf
driver) where no leaf lies within 50 um. On the wrap clock the new leaf hangs
behind the existing one. The flops were stitched into chain 3 of ``clk``,
each in front of a nearby chain flop, which grew from 491 to 524 flops. Two
new scan enable leaves serve about twelve flops each.

Routing
-------

The incremental global route left 2 gcell edges over capacity at first.
After the first detailed route, 46 nets, all of them changed, missed the slew
or capacitance limits, and the repair on changed nets and their drivers added
77 buffers (44 on the 16 ``gain_peak`` nets, which run about 800 um to
``rdata_hold``, and 17 on branches of the divide's peak into the channel) and
sized 3 new cells. Its incremental global route ended with one edge over:

::

  violation type: Vertical congestion
      srcs: net:g_normalizer.u_normalizer.gain_peak\[5\] net:net24277
      comment: capacity:2 usage:2 congestion:1
      bbox = (1062.6000, 324.3000) - (1069.5000, 331.2000) on Layer -

It lies at the mouth of the channel that the flow blocks softly, and the
router reports free tracks there. Detailed routing ended with no violation,
no antenna was left, and sign-off's ``routing`` and ``antenna`` pass. The
added cells are listed in ``022_cells_added.txt`` and the 184 nets whose pins
changed in ``022_nets_changed.txt``, both written by the stage in this run.

.. image:: ../doc/images/eco_lp.png
   :width: 600
   :alt: added cells in green and changed nets in yellow on the low-power layout

Before and after
----------------

================================ ================ ================
figure                           low-power        with the ECO
================================ ================ ================
cells (without fill and taps)    45,562           45,744
signal nets                      47,834           48,016
cell area (sign-off, um2)        446,892          449,240
band density (floorplan check)   67.8%            67.9%
setup at ss (ns)                 +0.535           +0.535
hold at ff (ns)                  +0.129           +0.111
clock latency, skew at ss (ns)   2.95, 0.19       2.96, 0.45
port skew, worst mode (ns)       0.122            0.374 (shift)
power at the workload (mW)       93.33            93.35
global route overflow left       4 tracks         1 gcell edge
IR drop, worst rail              0.28%            0.28%
================================ ================ ================

Sign-off's ``frozen`` figures: 182 cells added, 0 removed, 0 resized, 0 moved
and 332 nets rerouted, against the goals of at most 220, 0, 10, 0 and 400.
``frozen`` passes with placement, clock tree, pins, pin order and outline
kept, the 33 flops and the two leaf buffers excepted.

What is weak
------------

- The skew at ss rose from 0.19 to 0.45 ns. The ``gain_peak`` flops behind
  the chained leaf buffer arrive at 3.33 ns against a mean of 2.96 ns. Every
  clock check passes, and hold stays at +0.111 ns.
- One gcell edge stays over capacity after the last incremental global
  route.
- All 33 flops joined one chain, now 524 flops against 490 to 491.
- The matching of cones rests on random signatures, and only ``equiv``
  proves the result.
- The branch that saturates a peak of 65,536 to 65,535 is not reached by the
  bench (the model test plants the peak), so coverage lists it.
