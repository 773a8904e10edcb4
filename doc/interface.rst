cpa_engine interface
====================

This note gives what is seen at the ports and registers of ``cpa_engine``,
enough to verify the block from. The datapath behind them is in
:doc:`specification`.

Ports
-----

All ports are on the south edge, in the order of the pin-order file.

============== ===== ===== ========== ===============================================
port           dir   width clock      function
============== ===== ===== ========== ===============================================
host_clk       in    1                register port clock, 50 MHz
host_rst_n     in    1                register port reset, active low
reg_req        in    1     host_clk   request, held until reg_ack rises
reg_we         in    1     host_clk   1 for a write
reg_addr       in    8     host_clk   byte address, bits 1:0 ignored
reg_wdata      in    32    host_clk   write data
reg_ack        out   1     host_clk   acknowledge
reg_rdata      out   32    host_clk   read data, valid while reg_ack is high
tone_a         in    12    clk        carrier reference tone, signed
tone_b         in    12    clk        rate reference tone, signed
adc_sample0    in    14    clk        earlier ADC sample of the cycle, signed
adc_sample1    in    14    clk        later ADC sample of the cycle, signed
clk            in    1                core clock, 75 MHz
rst_n          in    1                core reset, active low
rd_data        out   64    clk        {Q sum, I sum} of one point, signed
rd_valid       out   1     clk        rd_data holds a beat
rd_last        out   1     clk        the beat is the page's last point
rd_ready       in    1     clk        the beat is taken at this edge
scan_mode      in    1                test mode, bypasses the reset synchronizers
scan_en        in    1                scan shift enable
scan_in        in    9                scan chain inputs (8 on clk, 1 on host_clk)
scan_out       out   9                scan chain outputs
============== ===== ===== ========== ===============================================

In functional mode ``scan_mode`` and ``scan_en`` are low. Budgets at the ports
are given as input and output delays against the port's clock:

============================== ====== ======== =========
ports                          clock  input    output
============================== ====== ======== =========
tone_a, tone_b, adc_sample*    clk    5.3 ns
rd_ready                       clk    6.0 ns
rd_data, rd_valid, rd_last     clk             6.0 ns
reg_req, reg_we, reg_addr,     host   8.0 ns
reg_wdata
reg_ack, reg_rdata             host            9.0 ns
============================== ====== ======== =========

Every input is taken as driven by ``sky130_fd_sc_hd__buf_4``, and every output
drives 10 fF.

Register port
-------------

A transfer is a four-phase handshake on ``host_clk``:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable until ``reg_ack`` is high.
2. The block performs the access once in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` holds the value from the same edge
   as ``reg_ack``, and keeps it until the next access. After a write it is
   zero.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The next request may be raised from then on.

A transfer takes about three host cycles and three core cycles in each
direction of the handshake. The two clocks may stand in any phase relation,
with ``host_clk`` at up to 100 MHz. Every transfer is then performed once, as
described here, and only its duration, and so the core edge of its access,
moves by a cycle of either clock. A request raised while ``reg_ack`` is still high
from an earlier transfer is taken only after ``reg_ack`` has fallen and the
core has dropped its acknowledge.

Readout stream
--------------

Each finished run gives one page of L beats (the L of that run), point 0 first
and in order of the point index, with ``rd_last`` on point L - 1. A beat is
transferred at a rising edge of ``clk`` at which ``rd_valid`` and
``rd_ready`` are both high. ``rd_valid`` does not fall and ``rd_data`` does not
change until the beat is taken. The sums are those at the end of the run, and
the page reads as zero for the next run that uses it. With ``rd_ready`` held
high, the stream carries a beat every cycle once it has started.

Register map
------------

Addresses are byte addresses of 32-bit registers. An address not listed reads
zero and ignores writes. Fields not listed read zero.

============= ================ ====== ============ ===========================================
address       register         access reset        fields
============= ================ ====== ============ ===========================================
0x00          ID               R      0x43504101   revision identifier (final: 0x43504102)
0x04          CONTROL          RW     0            [0] RUN, [1] LOOP_RESET (write 1, reads 0)
0x08          STATUS           R/W1C  see below    live bits and sticky bits
0x0C          RECORD_LENGTH    RW     1024         [15:0] L, points per interferogram
0x10          RUN_LENGTH       RW     0            [15:0] N - 1, interferograms per run
0x14          GRID_STEP        RW     0x00400000   phase of one point, about 2^32 / L
0x18          PERIOD_NOM       RW     0x00010000   nominal period T / L, cycles per point, 16.16
0x1C          CARRIER_INC      RW     0            carrier NCO nominal step, turns * 2^32
0x20          CARRIER_GAIN     RW     0            [15:0] KP, [31:16] KI of the carrier PI
0x24          RATE_INC         RW     0            tone B NCO nominal step, turns * 2^32
0x28          RATE_NCO_GAIN    RW     0            [15:0] proportional gain of the tone B NCO
0x2C          SCALE            RW     0x1000       [15:0] carrier phase scale, 4.12 unsigned
0x30          GRID_GAIN        RW     0            [15:0] KP, [31:16] KI of the grid PI
0x34          PHASE_OFFSET     RW     0            grid phase offset, turns * 2^32
0x38          LOCK_LEVEL       RW     0x1000       [15:0] lock threshold, signed
0x3C          SLIP_COUNT       R/W    0            [15:0] slips ahead, [31:16] slips back
0x40          DROPPED_COUNT    R/W    0            [15:0] interferograms dropped
0x44          NORM_CONTROL     RW     0            [0] ENABLE (final revision only)
0x48          NORM_WINDOW      RW     0            [9:0] START, [25:16] LENGTH (final only)
0x4C          NORM_TARGET      RW     0            [15:0] target peak of \|I\| + \|Q\| (final only)
0x50          NORM_GAIN        R      0x400        [11:0] gain in use, 2.10 unsigned (final only)
============= ================ ====== ============ ===========================================

Field rules:

- RECORD_LENGTH takes min(max(v, 32), 1024) for a written value v =
  wdata[15:0]. If v was outside that range, CONFIG_CLAMPED is set.
- PERIOD_NOM takes max(wdata, 0x10000), unsigned. A smaller value sets
  CONFIG_CLAMPED.
- Any write to SLIP_COUNT or DROPPED_COUNT clears it. The counters saturate
  at 65,535.
- RECORD_LENGTH, RUN_LENGTH, GRID_STEP and, in the final revision,
  NORM_CONTROL.ENABLE are taken at a run boundary (a wrap at which a run ends
  or no run is active), so a write during a run applies to the next run. The
  peak finder and divider follow ENABLE at once, so that the interferogram
  before a normalized run is measured. PERIOD_NOM is loaded into the grid filter at a boundary at
  which L changes, and at a loop reset. Every other register acts from the
  edge of its write.

STATUS:

===== ================ ======= =====================================================
bit   name             kind    meaning
===== ================ ======= =====================================================
0     CLEARING         live    the pages are being cleared after reset
1     RUN_ACTIVE       live    a run is accumulating
2     ACCUM_PAGE       live    the page of the current or last run
3     DRAIN_ACTIVE     live    a page has reads left to issue or waits for the drain
4     CARRIER_LOCKED   live    carrier lock level above LOCK_LEVEL
5     RATE_LOCKED      live    tone B lock level above LOCK_LEVEL
8     OVERRUN          sticky  a run ended while the other page was still draining
9     SUM_SAT          sticky  a 32-bit sum saturated
10    INTERVAL_SAT     sticky  the grid filter asked for more than one point per cycle
11    CONFIG_CLAMPED   sticky  a written value was clamped
12    NORM_SAT         sticky  a normalized value saturated (final revision only)
13    NORM_REFUSED     sticky  a run start was refused, because the window does not
                               end 16 points before L (final revision only)
===== ================ ======= =====================================================

A sticky bit is cleared by writing 1 to it. After reset STATUS reads 0x1
(CLEARING) until the clear ends.

Run sequence
------------

1. After reset, wait until CLEARING is 0.
2. Write the loop settings, then RECORD_LENGTH, GRID_STEP, PERIOD_NOM and
   RUN_LENGTH, then a loop reset, then RUN = 1.
3. Runs start at the next boundary and follow each other with no break, on
   alternate pages. Each finished page is drained over the readout stream.
4. Clearing RUN lets the current run finish. No new run starts.

When a run ends while the other page still has reads to issue, the finished
page is kept and drained next, OVERRUN is set, and points are not added until
a page is free. Each boundary at which a run should start but cannot adds one
to DROPPED_COUNT. The next run starts at the first boundary with a free page.

Where requests meet
-------------------

============================================== ===============================================
case                                           outcome
============================================== ===============================================
write to L, N or GRID_STEP during a run        the run keeps its values, the next run takes
                                               the new ones
write to a loop gain, step or PHASE_OFFSET     acts from the next edge, also during a run
during a run
write of RUN = 0 during a run                  the run ends normally, no new run starts
sticky bit set at the edge of a write of 1     the bit stays set
to it
counter event at the edge of a clearing write  the counter reads 1 after the edge
read at the edge at which a status bit or      the read returns the value before the edge,
counter changes                                the change shows in the next read
run end while the other page drains            overrun, as in `Run sequence`_
loop reset during a run                        the next point is a wrap and counts as a
                                               fall of the run's index. A run cut to one or
                                               two points in its last interferogram drains
                                               up to two cycles late, so at N = 1 and one
                                               point per cycle one run is dropped
                                               (OVERRUN): the next one, or the one after it
                                               if the other page had drained
============================================== ===============================================

In the final revision, the normalizer meets other requests as follows. The
rules behind each outcome are in the specification's section on the final
revision.

============================================== ===============================================
case                                           outcome
============================================== ===============================================
ENABLE cleared and set again within one        the points that pass while it is 0 are not
interferogram of a normalized run              measured, a divide that it stops resumes, and
                                               the next interferogram takes the gain of the
                                               points seen
NORM_WINDOW written with LENGTH 0              the gain is kept, and runs start as usual
NORM_WINDOW written with START at or beyond L  the run keeps its gain to its end, and the next
during a run                                   start is refused (NORM_REFUSED)
grid slip in the window before the burst       the gain is unchanged, and the burst moves by
                                               one index
grid slips ahead between the window's close    the next interferogram takes the gain of the
and the wrap                                   window just closed, for every window that ends
                                               at least 16 points before L
NORM_WINDOW moved onto a window that fits,     the interferogram of that close does not count
after the close of one that does not           as measured, so the next start waits one
                                               interferogram
``rst_n`` during a normalized run              the normalizer's settings and gain are lost,
                                               and after a new setup the first run waits for a
                                               measured interferogram
``host_rst_n`` during a normalized run         the runs carry on with their gain, and a write
                                               to a normalizer register follows the rules of
                                               `Resets`_
============================================== ===============================================

Resets
------

Each domain's reset acts on its own registers only. A reset's assertion
changes its domain's outputs at once, asynchronously to their clock, so the
receiver of each port must be reset with it or ignore the port from the
assertion on. No port accepts a transfer while the logic behind it is in
reset.

``rst_n`` alone (core):

- Every core register takes its reset value, and the register settings are
  lost. ``rd_valid`` falls at once. The beats not yet taken are lost, and so
  are both pages' sums. The clear starts when the reset ends.
- The core does not acknowledge a request during the reset. A request that is
  pending when it ends is performed at the first opportunity after it.
- If the core had performed an access and ``reg_req`` is still high when the
  reset ends, the access is performed a second time. A write then lands in the
  freshly reset register with the same value. A read returns the value after
  the reset if the host side had not yet taken the first acknowledge when the
  access is repeated, and the value before it if it had. The host sees one
  handshake in either case, because the host side keeps ``reg_ack`` high
  until ``reg_req`` falls.
- ``rst_n`` must stay low for at least two ``host_clk`` cycles, so that a
  repeated read cannot reload its data while the host side takes it.

``host_rst_n`` alone (host):

- ``reg_ack`` and ``reg_rdata`` fall at once. The host side drops its held
  request, and ignores ``reg_req`` during the reset.
- A transfer that the core has not yet seen is not performed. One that the
  core has seen is performed once, with the address and data that were held,
  because the holds have no reset. Either way the core's state stays
  consistent, and the host must repeat an interrupted transfer.
- ``host_rst_n`` must stay low for at least one ``host_clk`` cycle and four
  ``clk`` cycles, so that the core has dropped the acknowledge of an
  interrupted transfer before the host side leaves reset. A request raised
  right after the reset is then taken as a new transfer.
- The datapath and the readout stream carry on undisturbed.
