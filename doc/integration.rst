cpa_engine integration notes
============================

``cpa_engine`` is a hard block with all of its pins on the south edge, to sit
beside the acquisition strip. Both revisions (base, and final with
centerburst normalization) share the outline and the pin positions, so either
can be dropped into the same place in the chip.

Outline and pins
----------------

The outline was fixed at RTL freeze from the base netlist at the plan's 43%
utilization (:doc:`specification`, Floorplan; run 004), and both revisions
use it unchanged.

- Die 2154.18 x 1795.20 um (1.2:1, long side south), core 10.12 10.88
  2144.06 1784.32.
- 218 pins on met2 at the south edge, 7.36 um apart (16 met2 tracks), west to
  east in the order of ``flow/pin_order.csv``: register port, tones,
  samples, ``clk`` and ``rst_n``, readout, scan. ``clk`` is at the middle of
  the edge, where its tree is rooted. The pin-order file is the single source
  for the pins and is written for the acquisition strip's order.
- No pin, signal wire or obstruction other than the grid lies above met4.

Power
-----

- Supplies VDD and VSS. The block's grid ends in horizontal met5 straps,
  which are its supply pins and are shared with the chip grid. The chip must
  cross them with its own met5 grid or connect to them from above.
- met4 straps run vertically over the band and up the channels. Over each
  macro row a met5 strap lies on each of the SRAM's met4 rails.
- The block's static drop is counted against the whole 3% of the supply with
  6 mW per macro, so the chip grid must feed the met5 straps with no drop of
  its own beyond what the chip's own budget allows for.

Clocks and resets
-----------------

============ ========= ===============================================================
port         period    notes
============ ========= ===============================================================
clk          13.333 ns core, all datapath registers and the sixteen macro clock pins
host_clk     20 ns     register port only, asynchronous to clk
both (shift) 40 ns     scan shift
============ ========= ===============================================================

``rst_n`` and ``host_rst_n`` are asserted asynchronously and released inside
the block through two-stage synchronizers, so the chip needs no reset
synchronization of its own. ``host_rst_n`` must stay low for at least one
``host_clk`` cycle (:doc:`interface`, Resets).

Port timing
-----------

The budgets are input and output delays against the port's own clock, counted
from the mean clock arrival at the block's port registers. Inputs are assumed
driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 10 fF.

====================================== ====== ================ ================
ports                                  clock  input delay      output delay
====================================== ====== ================ ================
tone_a, tone_b, adc_sample0/1          clk    5.3 ns
rd_ready                               clk    6.0 ns
rd_data, rd_valid, rd_last             clk                     6.0 ns
reg_req, reg_we, reg_addr, reg_wdata   host   8.0 ns
reg_ack, reg_rdata                     host                    9.0 ns
scan_in, scan_out                      both   5.0 ns           5.0 ns
====================================== ====== ================ ================

Test
----

- ``scan_mode`` high bypasses the reset synchronizers. ``scan_en`` high
  shifts. In shift mode, ``scan_mode``, ``scan_en``, ``rst_n`` and
  ``host_rst_n`` are held at 1.
- Nine chains: ``scan_in[0..7]`` to ``scan_out[0..7]`` on ``clk``, and
  ``scan_in[8]`` to ``scan_out[8]`` on ``host_clk``. Their lengths are printed
  by the stitch step and checked by the scan shift simulation of
  ``make checks``.
- The SRAMs are not in the chains and have no built-in test here.

Views
-----

``make views`` writes the hand-off views under ``build/views/`` from the
routed block: GDS, LEF abstract, gate netlist with and without supplies,
SPEF and a Liberty timing model for ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 (each corner in its own session), and the constraints of both
modes. The SRAM has a typical-corner Liberty only, so every timing figure
through a macro is an estimate at the other corners.
