Run 029: first layouts of the wide derivative
=============================================

The wide derivative (``REVISION=wide``) was laid out from its plan
(specification, Wide derivative) in its 3,117.88 by 1,240.32 um
outline, and signed off once in full (029a) and once in part (029c). It is not
signed off yet.

First layout (029a)
-------------------

The floorplan came out as planned: the eight macros unrotated at 287.11 and
772.63 um, the west column of each pair R180 and the east one MX, the east
channel with its own met4 pair, and 22 met5 pairs over the whole core. The
grid check passed with 16 PDN-0110 warnings, where met4 in the row gap meets
the edge of a VDD strap over 0.83 um and gets no via; the same straps join
met5 one pitch higher.

Sign-off (``signoff run signoff/cpa_engine_wide.toml``) passed 28 checks and
failed two:

::

  FAIL  electrical   14 of 19 items passed
        fail slew/func/ss_100C_1v60: 16 pins over; worst _31903_/S 0.8279 ns (at most 0.5)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for cpa_engine-wide

- Slew. ``_31903_`` is the core reset bypass mux, an inverting ``mux2i_4``
  in this netlist. Its select came from a drive-2 inverter of ``scan_mode``
  545 um away. The low-power layouts' fix, which makes such a driver
  ``inv_8``, matched only the plain ``mux2``. It now takes the mux cells from
  ``RESET_SELECT_MUXES``, which the derivative sets to both kinds, and the
  other layouts keep the plain pattern.
- ``rst_n`` reaches the kept bypass mux and the synchronizer without an
  input buffer, as it did in the 90 MHz grade before run 024c. The grade's
  fix, a buffer on ``rst_n`` before placement, was tried before and after the
  mux is kept (029b, 029d). Both times the reset tree then found no bypass
  mux behind the synchronizer (FLW-0971) and placement stopped. It is open.
- Record. The derivative has no row in ``runs/signoff.csv`` until a
  recorded release run.

The project's checks passed except the outline target, which still held the
derivative to 1.15 to 1.25; it now takes 2.4 to 2.6 (design review D5).

Second layout (029c)
--------------------

With the select fix, the select driver became ``inv_8`` (541 um from the
mux), and sign-off's electrical check passed every slew item. It still fails
``port_buffers`` on ``rst_n``. Global routing ended with 6 gcell edges over
their adjusted capacity by 6 tracks, against 2 by 2 in 029a, where the
router reported that all have free tracks. Both lie in the band under the
foot of the middle channel.

=============================== ================ ================
figure                          029a             029c
=============================== ================ ================
setup at ss (sign-off)          +0.510 ns        +0.537 ns
hold at ff (sign-off)           +0.132 ns        +0.132 ns
power at the workload           94.41 mW         94.66 mW
static IR drop, VDD / VSS       0.12% / 0.12%    0.12% / 0.12%
clock latency at ss, mean       2.90 ns          not run
band density                    54.8%            55.6%
plan's / usual utilization      36.6% / 20.2%    same netlist
global route overflow           2 edges, 2 tr.   6 edges, 6 tr.
wire length                     2.52 m           2.45 m
slew at ss                      16 pins over     pass
``rst_n`` input buffer          missing          missing
=============================== ================ ================

The IR drop, 0.12% on each rail, is under the plan's estimate of about
0.4%, because the 22 pairs feed the band and the macros from 44 points a
rail. Power is 94.41 mW against 93.35 mW in the low-power ECO: the longer
band added 12% of wire (2.52 m against 2.26 m).

What was not run
----------------

Release sign-off with ``--record``, the views comparison with sign-off
(``make compare-views``), the reset tree report, the gating report, the
band-area table and the tracking run's power were not run on either layout.
029c was signed off in part (electrical, slack, power, routing and IR
drop). The overflow, the ``rst_n`` buffer and the record are open.
