Run 002: first placement on the designed floorplan
==================================================

The base netlist of run 001 was placed in the plan's first outline (die
2340.48 x 1961.12 um, core 2320.24 x 1939.36 um), with the macros in two rows
of four, soft blockages over the five channels, scan flops swapped in after
the floorplan and nine chains stitched after global placement.

Results at ss_100C_1v60 with ideal clocks, 5% derates and 0.4 ns setup
uncertainty:

============================== ===================================
worst setup slack              -0.12 ns (target: no worse than -0.67)
total negative slack           -0.15 ns
utilization, plan's definition 24.6%
band density                   33.7%
scan chains                    8 x 460 to 461 flops on clk, 80 on host_clk
SRAM pin drivers               160, all within 34 um of their pin
global route overflow          273 tracks
============================== ===================================

The worst path runs from the SCALE register through the 16 by 32 bit product
of the scaled carrier phase into s_prod::

    Startpoint: u_reg_bank.scale[2]
    Endpoint: u_rate_loop.s_prod[24]
    12.39   data arrival time
    12.27   data required time
    -0.12   slack (VIOLATED)

It is within the target, and repair after the clock tree cleared it (run 003),
so the RTL was not changed for it.

An earlier placement of the same netlist read -2.29 ns. The cause was the scan
swap: it recreates every flip-flop, which silently dropped every timing
exception that named one, so the crossings were timed as ordinary paths. The
swap hook now reads the constraints again after the swap, which gave the
figure above.

The overflow lies in the gap between the macro rows where the middle channels
meet it, and in a strip south of one macro's short-edge pins. A trial with a
62.1 um row gap in place of 41.4 um gave 1,474 tracks of overflow against 417,
but the RTL had changed between the two runs, so the comparison decided
nothing and the 41.4 um gap was kept.
