Run 001: first synthesis and the resampler order
================================================

The first synthesis of the whole base revision (commit 976a5da, slow corner
ss_100C_1v60, 13.333 ns) was run at both resampler orders to set ORDER, the
parameter that moves the size most.

========== ======== =========== ================== ======================
ORDER      cells    registers   cell area (um2)    worst slack (ns)
========== ======== =========== ================== ======================
3 (cubic)  28,212   3,761       277,666            -2.82
2          25,840   3,419       251,906            -2.98
========== ======== =========== ================== ======================

The cell area excludes the eight macros (284,538 um2 each). The slacks are the
synthesis estimate with ideal clocks and fan-out wires, before any repair.

Both orders come in under the planned 36,000 cells, so the cubic is nearer and
is built. The plan's estimates were made before the datapath widths were
fixed, and the constant products of the half-band filter and the 14 by 12 bit
mixer products map into fewer cells than estimated. Nothing was added to reach the
planned size. The outline is derived at RTL freeze from the base netlist's
actual area, so the smaller netlist gives a smaller outline, not a lower
utilization.

The ORDER = 2 netlist was made from a scratch copy of the RTL with the
parameter changed, in a build folder, and is not part of the repository.
