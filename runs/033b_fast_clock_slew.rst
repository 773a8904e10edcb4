Run 033b: the 90 MHz grade's clock slew
=======================================

Run 032 left the 90 MHz grade with one miss at sign-off, slew at ss on three pins of the tree of
the gated clock ``_00525_``, which the read data gate of page 0, half 0 drives::

    clkbuf_leaf_4__00525_/A                 0.500000    0.530422   -0.030422 (VIOLATED)
    clkbuf_leaf_5__00525_/A                 0.500000    0.526796   -0.026796 (VIOLATED)
    clkbuf_3_1__f__00525_/Y                 0.500000    0.526477   -0.026476 (VIOLATED)

Cause
-----

The gate's 64 registers lie along the band from x 140 to 670 um and from 1690 to 2015 um. The
tree builder hung two leaves from opposite ends, at 573 um and 1777 um, on one branch driver at
1445.8 um, and made that driver a ``clkinv_16``. The tree's balance round then downsized it to a
``clkinv_8`` to give the branch delay, judged on placement estimates, which put its slew at
0.479 ns. The trunk's wide rule stops at clock gates, so the net was routed as 1.2 mm of
default met3 and reached 0.53 ns. A rerun of the tree step on ``3_place.odb`` showed both sizes.

Fix
---

``flow/clock_slew_eco.tcl`` runs on the grade's ``5_route.odb`` in place of the flow's fill step,
and the flow's final report and GDS merge follow it. It extracts a DEF of the database in
OpenROAD, as sign-off does, and finds every clock pin over the limit less ``SLEW_MARGIN``
(0.45 ns). Each driver of such a net is sized up within its family, legalised with every other
cell locked, and its nets alone are routed again before fill goes back. The router's own
extraction read 0.47 ns on that net, under the aim, so it is not used for the judgement. Where
nothing is over, the database passes through unchanged.

The stage sized up one cell and rerouted two nets, with no antenna violation and no wiring fault.
Sign-off (``build/so_fast_full``):

================================= ============ ============
figure                            run 032      run 033b
================================= ============ ============
``clkbuf_leaf_4__00525_/A`` at ss 0.530 ns     0.323 ns
``clkbuf_leaf_5__00525_/A`` at ss 0.527 ns     0.316 ns
``clkbuf_3_1__f__00525_/Y`` at ss 0.526 ns     0.315 ns
setup slack                       +0.138 ns    +0.138 ns
hold slack                        +0.100 ns    +0.100 ns
cell area                         453335 um2   453349 um2
verdict                           FAIL         PASS
================================= ============ ============

The slews after the ECO are the stage's, on OpenROAD's extraction. Sign-off's slew items pass at
every mode and corner, and all 32 checks pass.

Open points
-----------

- A clock driver over the aim that is already at its family's largest size stops the stage
  (FLW-0992). Splitting its loads is not scripted.
- The floorplan check still gives the grade's band 68.8% against 68%. The ECO does not change the
  placed layout that the check reads.
