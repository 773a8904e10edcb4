Run 010: the band by unit, and utilization in both definitions
==============================================================

The floorplan planned the band west to east in data-flow order, with the
loops between the tone pins and the mixer, but no region or guide in the flow
asks for it. We drew the routed layouts of both revisions, whose cell areas
are those of run 005, with every cell coloured by its unit, compared them with
the plan, and corrected the specification's Floorplan section to what the
placer does.

Drawing
-------

``make pictures`` runs ``scripts/unit_picture.py`` on the routed DEF of each
revision and writes doc/images/band_base.png and band_final.png. Registers
keep their hierarchical names through synthesis (``u_rate_loop.mu[4]``,
``g_normalizer.u_normalizer.gain[0]``), which give their unit. Combinational
cells are unnamed, so each takes the unit of the nearest register or macro
that it feeds, or else of the nearest one that drives it. Clock tree cells
are drawn black and the scan enable tree, reset trees and port buffers grey.

The script also prints each unit's position, by cell area (x in um from the
west edge of the die, and "in band" means below the macros, y < 325 um):

================ ====== ============ ====== ============ ===============
unit             base   base         final  final        in band, base /
                 x mean 10% to 90%   x mean 10% to 90%   final
================ ====== ============ ====== ============ ===============
register port    486    357 to 665   480    341 to 646   100% / 100%
register bank    531    375 to 681   532    375 to 658   100% / 99%
rate loop        400    54 to 810    390    55 to 816    100% / 100%
carrier loop     936    776 to 1113  890    733 to 1043  100% / 100%
carrier NCO      1086   646 to 1302  1064   565 to 1300  100% / 100%
mixer            1285   1180 to 1382 1277   1134 to 1416 100% / 100%
half-band filter 1464   1412 to 1545 1746   1478 to 2108 100% / 100%
normalizer                           1269   1069 to 1426 100%
resampler        1834   1631 to 2095 1798   1645 to 2082 100% / 100%
accumulator      1133   345 to 1975  1067   343 to 1808  27% / 24%
drain            1168   361 to 1749  1200   367 to 1955  29% / 22%
================ ====== ============ ====== ============ ===============

The pins are where the plan puts them: register port 127 to 687 um, tones
694 to 863 um (``tone_b`` from 782 um), samples 871 to 1069 um, readout
1091 to 1577 um, scan 1584 to 1724 um.

Against the plan
----------------

The register bank, the carrier loop with its NCO, the mixer, the half-band
filter and the resampler are in data-flow order west to east. Three things
differ from the plan:

- The rate loop, the largest unit (91,000 um2 of cells), takes the west third
  of the band, north of the register bank. Its tone input registers ``b_q``
  are at x = 10 to 135 um, about 700 um west of the ``tone_b`` pins, and its
  Farrow fraction ``mu`` sits beside the resampler, 700 to 1,000 um east of
  the loop filter.
- The final revision's normalizer is north of the mixer, west of the
  resampler, not between the resampler and the accumulator.
- About three quarters of the accumulator's and the drain's cell area is in
  the channels and the row gap: the SRAM drivers and their inverters, the read
  data registers, the drain's buffer and some of the sum registers. Only a
  strip along the top of the band holds the rest.

We corrected the text rather than constrain the placement. Every path from
or to a loop register keeps positive slack at both corners in both revisions
(below). The worst of them, in the final revision at ss, runs from
``u_rate_loop.mu[4]`` at (1815, 144) to a Farrow product register at
(1891, 150), 76 um away, so it is logic depth that a region would not shorten.
Moving the rate loop between the tone pins and the mixer would need about
500 um of the band's width at its present density, and would push the carrier
loop, NCO and mixer east. The layouts will be rebuilt with closure changes,
and a region would then change placement for a figure that now passes.

Loop registers and their slack
------------------------------

Both loops' registers lie low in the band, many of them within 50 um of the
south edge, and the rate loop's spread across most of it:

======================== ============== ============== ============== ==============
registers                carrier, base  carrier, final rate, base     rate, final
======================== ============== ============== ============== ==============
count                    212            212            585            586
x range (um)             537 to 1144    581 to 1073    10 to 1584     10 to 1818
median y (um)            84             76             185            193
within 50 um of south    79             85             27             35
======================== ============== ============== ============== ==============

Slacks were taken with the router's static timing on each routed database,
with the SPEF of the hand-off views (``make checks`` had built them), the
kit's Liberty at each corner, the SRAM view and the constraints of functional
mode. The paths are those from or to a register of ``u_carrier_loop`` or
``u_rate_loop``:

========================== ============= ============== ============= ==============
worst slack (ns)           base, ss      base, ff       final, ss     final, ff
========================== ============= ============== ============= ==============
setup, loop paths          +0.650        +6.894         +0.350        +6.923
setup, whole design        +0.575        +5.108         +0.350        +4.946
hold, loop paths           +0.432        +0.132         +0.501        +0.112
hold, whole design         +0.432        +0.129         +0.501        +0.112
========================== ============= ============== ============= ==============

The paths behind them::

    base  ss setup +0.650  u_rate_loop.psi_err[18] (322,248) -> u_rate_loop.g_inc[31] (785,305)
    final ss setup +0.350  u_rate_loop.mu[4] (1815,144) -> u_farrow.g_cubic.f1[0][13] (1891,150)
    final ss setup +0.449  u_rate_loop.psi_err[16] (289,264) -> u_rate_loop.g_prop[31] (800,299)
    base  ff hold  +0.132  tone_a[1] -> u_carrier_loop.a_q[1] (1047,87)
    final ff hold  +0.112  tone_a[3] -> u_carrier_loop.a_q[3] (995,27)
    base  ff hold  +0.162  u_rate_loop.mu[11] (1556,177) -> u_drain.buffer_data[189]/SCD (1557,182)
    final ff hold  +0.173  u_rate_loop.pt_wrap (936,218) -> u_farrow.wrap_d[1] (979,220)

The final revision's worst setup path at ss and its worst hold path at ff
are both loop paths, so the loops are where a closure change is most likely
to bite. The rate loop's filter paths cross about 500 um of the band
(``psi_err`` in the west to ``g_prop`` and ``g_inc`` near 800 um). These
figures come from the view SPEF and sit 0.15 to 0.21 ns below sign-off's setup
figures of run 005 (+0.722 and +0.560 ns), which extracts its own parasitics.

Utilization in both definitions
-------------------------------

The plan's figure is the cell area over the placeable area (652,626 um2), and
the usual figure is the same area over the core less the macros
(1,508,107 um2). Both floorplan and target checks now print the usual figure
beside the plan's, without a limit, and the layout's cell area over both::

    PASS  utilization_pct                  45.3  max 48.0
    PASS  utilization_core_pct             19.6  over the core less the macros, no limit
    PASS  placed_utilization_core_pct      29.5  over the core less the macros, no limit
    PASS  placed_utilization_pct           68.2  layout's cells over the placeable area, no limit

================================ ========== ============ =============
cell area                        um2        plan's       usual
================================ ========== ============ =============
base, netlist                    277,666    42.5%        18.4%
base, placed                     412,692    63.2%        27.4%
base, routed                     424,742    65.1%        28.2%
final revision, netlist          295,792    45.3%        19.6%
final revision, placed           436,470    66.9%        28.9%
final revision, routed           444,892    68.2%        29.5%
================================ ========== ============ =============

Layout cell areas leave out taps, fills and decaps. The placed figures come
from DEFs written from each revision's placed database into a scratch folder,
as build/place held none.

Not checked
-----------

- The unit of an unnamed cell is a guess by connection, so cells near a
  boundary between two units may be drawn in the wrong colour. Register
  positions and slacks do not depend on it.
- No region or guide was tried, so the effect of one on timing and routing is
  unknown.
- Loop slacks were taken in functional mode only, at ss and ff, not in shift
  mode or at the typical corner.
- Paths through the SRAMs rest on their typical-only Liberty, but none of the
  loop paths above touches a macro.
