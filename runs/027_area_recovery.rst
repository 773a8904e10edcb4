Run 027: area recovery on the 90 MHz grade
==========================================

The grade's band held 70.6% in release 1.4 (run 024h) against the floorplan
check's 68%. We tabulated the band's cell area by kind, put the fixes that the
table and the repair logs justify into each run, judged each at global route
and routed only the best.

Where the area was
------------------

``make REVISION=fast band-area`` (``scripts/band_area.py``) splits the band's
cells as the floorplan check counts them, beside the low-power ECO's
(``runs/027_band_area_before.txt``). Of the 2.78 points by which the grade's
band exceeded the low-power ECO's:

- logic rebuilt by the repairs (``remap*`` cells) added 2.69 points, against
  netlist cells that the rebuilds took out (21,083 um2 in the grade, 10,669 in
  the low-power ECO). The repair after global routing rebuilt 942 cones and
  resized 9,751 cells (7,121 up) for 127 failing end points, and its log said
  that most of them lay on paths that met (RSZ-9969);
- repair buffers added 0.40 points and 243 delay cells that the repair after
  global routing put behind early inputs 0.26;
- synthesis for 11.111 ns changed the logic by units, from -0.48 points in
  the rate loop to +0.22 in the normalizer, and the spare groups, which follow
  the logic's cell count, added 0.16;
- the scan enable tree held 2.34 points in both, with 538 leaf buffers of 12
  loads, and the clock, reset and port trees were alike.

Runs
----

Each run starts from run 024h's settings and the netlist of release 1.4, and
is judged at global route by the band, the repairs' slack and the overflow.
Band density is the floorplan check's on the routed DEF.

====== ======================================================= ========= ======== =====================================
run    settings                                                slack at  band     outcome
                                                               GR (ns)
====== ======================================================= ========= ======== =====================================
027a   setup margin 0.05 ns at both repairs, downsizing 0.1 ns +0.201    72.0%    the tree's repair sized 11,153
                                                                                  cells and removed no buffers
027b   027a, and setup repair on failing paths at both         -0.012    71.0%    one end point left failing
027c   024h, and the flow's power recovery after global route  stopped            STA-0103 in the flow's power report
                                                                                  (several scenes); the same repair on
                                                                                  024h's database changed no cell
027d   024h, and setup repair on failing paths after global    +0.394    69.2%    805 cells resized in place of 9,751
       route
027e   027d, with a margin of 0.05 ns after global route and   +0.202    68.9%    kept as the base of the next runs
       downsizing at 0.1 ns
027f   027e, and setup repair on failing paths after the tree  -0.087    -        that repair changed nothing, 42 end
                                                                                  points failed after global route
027g   027e, and rebuilding limited to small cones             +0.208    -        design area 0.01% under 027e's
027h   027e, and no pin swaps or rebuilding after the tree     +0.206    -        the tree's repair reached +0.129 of
                                                                                  0.25 ns; 2,100 um2 over 027e
027i   027e, and scan enable leaves of 20 loads                +0.214    67.9%    routed clean
027j   027e, and scan enable leaves of 24 loads and branches   +0.212    67.6%    sign-off +0.139 ns at ss, +0.080 ns
       of 8                                                                       at ff
027k   027j, and hold repaired to 0.12 ns                      +0.213    67.6%    kept: +0.141 and +0.097 ns
====== ======================================================= ========= ======== =====================================

The repair after the tree keeps its margin of 0.25 ns. The placement's
estimate gave the worst paths 0.44 ns more slack than global routing's
(run 026), and with less margin (027a, 027b) that repair sized cells only,
where with 0.25 ns it went on to rebuffering, which took out 4,776 buffers
and more area than it added. Repair on failing paths alone serves after global
routing, whose estimate is within 0.03 ns of sign-off; after the tree it
left the paths that the estimate missed (027f). Limiting or forbidding the
rebuilding after the tree (027g, 027h) gained nothing.

Setting the price of speed in the environment (``PNR_AREA_PER_PERIOD``) left
the placement unchanged, so the placement's timing-driven repair, which adds
about 21% to the netlist's area in every revision, was not changed.

The scan enable tree carries ``scan_en``, which is constant in the functional
mode and has 30 ns in shift mode. Its leaves had 12 loads each, for nets near
0.3 ns at ss. With 24 loads a leaf and 8 a branch the tree has 403 buffers in
place of 789, and its area falls from 15,137 to 7,427 um2. The other
revisions keep the tree as it was. Fewer tree buffers count as fewer logic
cells, so the spare groups, at 4% of the logic's cells, fall from 60 to 59.

Long wires from the register bank to the loops and a placement along the
data flow were not tried, and the RTL fixes of the specification stay in
hand.

Run 027j passed sign-off but for the record of the earlier layout's
figures, with hold at ff of +0.080 ns against run 024h's +0.087 ns: the repair
held 0.101 ns by the flow's estimate, 0.021 ns more than sign-off read. Run
027k repairs hold to 0.12 ns, and sign-off reads +0.097 ns.

The kept layout
---------------

Run 027k is the layout of release 1.5 (run 028 built it again from a clean
checkout, byte for byte). ``runs/027_band_area_after.txt`` is its table
beside the low-power ECO's: the band holds 67.60% against 67.86%, with the
scan enable tree down by 7,765 um2, rebuilt logic up by 5,784 um2 and the
spare groups, 59 of them, up by 623 um2. Global routing ends with no overflow
after its incremental passes, and detailed routing is clean.

By sign-off, against run 024h: setup at ss +0.141 ns (+0.355), hold at ff
+0.097 ns (+0.087), clock latency and skew at ss 2.98 and 0.27 ns (2.93 and
0.32), port skew 0.16 ns (0.20), static IR drop 0.34% on VSS and 0.28% on VDD
(0.30% and 0.25%). The IR drop is worse: the tree put its third-level
inverter for the upper rows, a ``clkinv_16``, in the middle channel at
(1108, 797) um, where the worst drop of run 024h also lay, on repair
buffers. Power and the views' figures are those of run 028.
