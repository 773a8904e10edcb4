Run 019: the low-power revision's measures
==========================================

The final revision of release 1.1 draws 129.1 mW at the bench's workload
(run 017), and the low-power revision must draw at most 100.0 mW. We built
the measures of the specification's Power section one after the other, each
as a layout of the low-power revision from synthesis to GDS, and read each
one's power, slack and electrical checks from sign-off
(``--only power,slack,electrical,clocks``). ``scripts/power_breakdown.py``
split each instance table by kind, and ``scripts/power_table.py`` made the
table below from the runs that ``runs/019_runs.csv`` lists, written out in
``runs/019_measures.csv``. Every figure
is sign-off's at the workload, typical corner, with the specification's
48 mW for the SRAMs.

Results
-------

Power in mW at the workload (SRAM is the macros' Liberty share; the 48 mW
of the specification comes on top of every row), cell area in um2 and slack
in ns:

==== ====== ===== ===== ===== ===== ====== ===== ========= ======== ======= =========
run  total  SRAM  flops spare clock repair logic cell area setup ss hold ff slew, cap
==== ====== ===== ===== ===== ===== ====== ===== ========= ======== ======= =========
017  129.07 33.39 15.58 0.79  8.14  13.10  10.05 444832    0.773    0.114   pass
019a 108.19 11.97 15.84 0.81  8.51  12.38  10.66 440696    0.728    0.106   fail
019b 109.20 11.98 16.08 0.81  8.24  12.29  11.78 449823    0.735    0.107   fail
019e 108.46 11.99 16.41 0.00  7.75  11.14  13.15 456836    0.798    0.109   pass
019f 106.16 11.98 15.42 0.00  8.30  11.92  10.53 451034    0.609    0.138   fail
019g 104.79 11.99 14.59 0.00  8.19  11.82  10.19 448778    0.513    0.125   fail
019i 103.12 12.00 14.82 0.00  7.36  11.04  9.90  448352    0.657    0.112   fail
019m 103.37 12.00 14.80 0.00  7.67  11.12  9.77  446597    0.567    0.120   pass
019p 101.52 12.00 14.75 0.00  7.48  9.85   9.45  450411    0.585    0.145   pass
019s 93.55  12.00 11.12 0.00  6.36  8.02   8.03  454044    0.286    0.125   fail
019t 93.33  11.98 11.13 0.00  6.59  7.57   8.05  446844    0.535    0.129   pass
==== ====== ===== ===== ===== ===== ====== ===== ========= ======== ======= =========

Each row adds one change to the row above:

- 017: final revision of release 1.1
- 019a: SRAM port clock gates
- 019b: placement's repair left to the post-placement repair
- 019e: port gates placed by their macros and spare flops behind shut gates
- 019f: idle SRAM ports held at zero
- 019g: write deselect cycle and read data and holding registers gated
- 019i: placement's repair on again
- 019m: reset tree kept whole (four threads)
- 019p: router prices the workload's power
- 019s: idle datapath stages gated
- 019t: reset bypass mux at drive 4 and downsizing after global routing

The side trials start from the row they name and were not kept:

==== ====== ===== ====== ===== ========= ======== =======
run  total  clock repair logic cell area setup ss hold ff
==== ====== ===== ====== ===== ========= ======== =======
019h 105.74 7.98  9.53   12.62 450919    0.461    0.108
019j 104.17 8.33  8.01   12.37 461638    0.127    0.135
019k 103.47 7.65  10.62  10.12 446595    0.721    0.148
019l 103.76 7.72  10.99  10.00 447907    0.569    0.132
019n 103.98 7.57  10.96  10.33 456626    0.187    0.137
019o 103.22 7.26  10.63  10.12 448172    0.420    0.107
019q 102.77 7.69  10.90  9.43  439385    0.248    0.123
==== ====== ===== ====== ===== ========= ======== =======

- 019h: on 019g: placement density 0.65
- 019j: on 019g: router prices the workload's power
- 019k: on 019i: router's power recovery after global routing
- 019l: on 019i: clock tree of clkbuf_8 and clkbuf_4
- 019n: on 019m: repairs spend slack for area and power
- 019o: on 019m: registers placed by their clock
- 019q: on 019m: no repair on global routes

What the rows show
------------------

- The SRAM port gates took 20.9 mW, against 22.7 mW planned. The macros
  still draw 12.0 mW, because a clear writes all eight for 512 cycles after
  reset and a drained beat reads and clears two more, on top of the four port
  clocks of each accumulated point. Run 019a's RTL lacked the extra write
  cycle: the bench's ``final/registers`` run then read a word that the model
  took for a collision, and 019g added the cycle. Its test enables first
  broke the slew limit (0.81 ns at ``SCE``), because the tree builder dragged
  the gates to the macros after the scan enable tree was built. In 019e the
  gates are placed by their macros before that tree.
- Leaving the placement's repair to later steps (019b) saved nothing. The
  post-placement repair then found 3,288 slew and 575 capacitance misses in
  place of 696 and 326, the clock tree step resized 14,800 cells, and the
  routed wire grew by 7.8%. A trace of the repair showed that about half of
  the 18.8% served the slew and load limits, every SRAM read data net among
  them, and half setup, on a placement whose wires were shorter than at the
  end. 019i turned the repair on again, which saved 1.7 mW.
- Holding the idle SRAM ports at zero saved 2.3 mW, and the read data and
  holding register gates 1.4 mW, as planned.
- Pricing the workload's power in placement and repairs saved 1.9 mW (019p),
  mostly in the switching of the repair buffers' wires, which placement
  keeps shorter where they switch most.
- The idle datapath stages saved 8.0 mW, against 7.5 mW planned. In
  the Farrow resampler alone the power fell from 6.7 to 1.9 mW.
- Neither sizing trial saved power. The router's power recovery after global
  routing (019k) took back every move it tried, and repairs that spend slack
  for area and power (019n) lost 0.6 mW and 0.38 ns of setup. The power
  pricing of 019p sizes by power in every repair, and that is where sizing is
  done in this revision.
- Smaller clock cells (019l) doubled the free-running buffers, from 202 to
  416, and drew 0.4 mW more, because the clock power is mostly the switching
  of the leaf nets, which smaller cells do not reduce. The clock tree keeps
  the final revision's cells. Its power fell from 8.1 to 6.6 mW with
  the gates.
- Downsizing after global routing (019t) gave 10,369 cells a smaller drive
  and took the cell area down by 7,200 um2 and the power by 0.2 mW. Its
  first trial, with the repair's 10% of slew margin and before the antenna
  repair, took 24,000 um2 but left 145 pins over the slew limit after
  extraction, up to 0.61 ns. The stage now runs last and keeps 30% of each
  slew limit in hand. It is kept mostly for the area: the band's density was
  68.9% in 019s, over the floorplan's 68%, and is 67.8% in 019t.
- The slew misses of the other rows and their fixes: 019a and 019b, the
  port gates' test enables (0.81 ns); 019f, two address drivers at 0.54 ns,
  gone in the next layout; 019g and 019i, the reset tree, once an inverter
  for logic that takes the reset inverted loaded the bypass mux (it now
  hangs behind the first root); 019s, the bypass mux, which the power-priced
  repair had rebuilt and which is now kept at drive 4.
- Threads: 019m to 019q ran with four threads each, the others with eight.
  Runs at another thread count differ in detail, so the small differences
  between 019i and 019m (0.25 mW) are within that spread.

Not run
-------

The side trials ran only the four sign-off checks above. No trial ran the
bench on its netlist, equivalence, DRC or LVS; the release run (run 020)
runs them on the kept layout.
