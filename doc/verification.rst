cpa_engine verification
=======================

The block is verified by one self-checking testbench, ``cpa_engine_tb``, which
plays a case written by the bit-exact model against a single ``cpa_engine``
instance and compares every readout beat and every checked register read with
the model. Where a model written from the same text as the RTL could share a
fault, the testbench also checks a property of its own, which does not depend
on the model. The bench runs unchanged on the RTL and on both netlists, in
Verilator and in the team's four-state simulator (see ``tools/``).

Testbench
---------

Clocks and inputs
~~~~~~~~~~~~~~~~~

The bench follows the model's edge timing exactly, so that both see the same
cycle for every input:

- ``clk`` has the period given by ``+period_ns`` (13.333 ns by default). Edge
  k rises at (k + 1) P. The core inputs of cycle k, one line of the case, are
  applied at the falling edge before it and held for one cycle.
- ``host_clk`` takes its period and offset from the case (see `Host clock
  phases`_). The host inputs change only at its falling edges.
- Both resets fall at time 0. ``rst_n`` follows the case, whose first four
  cycles hold it low. ``host_rst_n`` is released before host edge 4 and then
  follows the case's reset windows.
- ``scan_en`` stays low, and so does ``scan_mode`` until the scan mode reset
  at the end of the core reset run (see `Properties`_).

Outputs are sampled 1 ps before each rising edge of their clock, which works
for zero-delay netlists as well as for the RTL.

Host clock phases
~~~~~~~~~~~~~~~~~

Host edge k rises at offset + floor((k + 1) x H / 2), where H is the host
period in half picoseconds, and falls a quarter of H earlier. Each revision
runs the register port at these relations to ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - runs
     - period, offset
     - relation to ``clk``
   * - all others
     - 19.9 ns, 100 ps
     - slides by 199 ps every two host cycles, never within 99 ps of a
       ``clk`` edge
   * - ``pages``, ``final/pages``
     - 19.9995 ns, 100 ps
     - locked at 1.5 ``clk`` periods, host edges 0.1 and 6.8 ns after ``clk``
   * - ``min_length``, ``final/min_window``
     - 19.9995 ns, 2,300 ps
     - locked, host edges 2.3 and 9.0 ns after ``clk``
   * - ``length_change``, ``final/saturation``
     - 19.9995 ns, 4,500 ps
     - locked, host edges 4.5 and 11.2 ns after ``clk``
   * - ``registers``, ``final/registers``
     - 20.1 ns, 100 ps
     - slides the other way by 201 ps every two host cycles, in 67 ps steps
   * - ``loop_reset_take``, ``loop_reset_idle`` and their ``final/`` runs
     - 13.333 ns, 4,444 ps
     - locked at one ``clk`` period, host edges 4.4 and 11.1 ns after ``clk``

A locked period of 39,999 half picoseconds alternates between 19,999 and
20,000 ps, so that it stays exactly 1.5 periods of 13,333 ps. Each of the
last four rows ends with a register sweep, in which two complementary
patterns are written to every read-write register and each is read back.
Then all ones are written to ID, STATUS, SLIP_COUNT, DROPPED_COUNT and, in the
final revision, NORM_GAIN, and each is read back. The generator takes the
read-back values of the read-write registers, ID and DROPPED_COUNT (RUN is
clear) from the interface's register map, with its clamps and field widths,
and stops if the model's reads differ. The bench compares them as every read. The generator also stops
if a host edge comes within 1 ps of a ``clk`` rising edge, or ``rst_n`` falls
within 1 ps of a host rising edge, since the order of such edges is not
defined in the simulators.

The host operations are played in order. An operation starts at the first
falling edge after the previous one completed at which ``host_rst_n`` is high
and its earliest edge has come. It raises ``reg_req`` with the address and
data, drops it at the first falling edge that sees ``reg_ack``, and completes
when ``reg_ack`` is seen low. A host reset window that begins during an
operation drops ``reg_req`` at once and ends the operation unchecked.

Case files
~~~~~~~~~~

Each run names one folder, ``tests/cases/<run>/``, with ``+case=<run>``.

=============== ============================================================
file            contents
=============== ============================================================
core.hex        one word per core cycle: ``rst_n``, ``rd_ready``, both
                samples and both tones
ops.hex         host operations: kind, earliest host edge, address, data and
                the model's read value, closed by a line of kind 0
host_reset.hex  host reset windows (assert and release edges), closed by zero
expect.hex      every beat the model transfers, in order, closed by zero
meta.hex        core cycles, points per run and pages for the throughput
                figure, the host period in half picoseconds (20,000 to
                80,000) and the host clock offset in picoseconds
check.hex       the property checks of the run and their values
reference.hex   the model's page without the LO step, for the latency check
=============== ============================================================

Every array is filled with ones before it is read, and each list must end in
its closing line. A missing file, a missing line or a malformed word fails the
run.

Checks
~~~~~~

================================ ===========================================
check                            rule
================================ ===========================================
readout beats                    every transferred beat (``rd_valid`` and
                                 ``rd_ready`` high at a rising edge) equals
                                 the next line of expect.hex, data and
                                 ``rd_last``. No beat is missing at the end
                                 and none is extra.
back-pressure                    a beat not taken keeps ``rd_valid`` high and
                                 ``rd_data`` and ``rd_last`` unchanged until
                                 it is taken, unless ``rst_n`` falls
register reads                   every checked read returns the model's value,
                                 and every write returns zero
unknown values                   ``rd_valid``, ``rd_last`` and ``reg_ack`` are
                                 never X at any edge of either clock once
                                 their reset has been released
held read data                   at every host edge, ``reg_rdata`` equals its
                                 value at the edge before, unless ``reg_ack``
                                 has just risen or ``host_rst_n`` was low in
                                 between
page length                      every page has as many beats as a record
                                 length that the host can have set (1,024
                                 after reset, or a clamped write), with
                                 ``rd_last`` on its last beat only
throughput                       the figure below is at least 1,000
watchdog                         the run fails if its operations are not done
                                 2,000 core cycles after the case ends
================================ ===========================================

At most 20 errors are printed, and the run stops at the 20th. The last line
is ``BENCH PASS``, or ``BENCH FAIL`` after the errors that caused it.

Throughput
~~~~~~~~~~

The workload run prints ``FIGURE points_per_kcycle`` from the readout timing
alone. With ``rd_ready`` high, each page of the figure starts draining when
its run ends, so the cycles between the first beats of pages i and i + n are
the length of n runs. The figure is n x L x N x 1000 over those cycles.
meta.hex gives L x N, the first page and the number of pages (n + 1). One
point per cycle gives exactly 1,000.

Properties
~~~~~~~~~~

check.hex holds 16 words. Word 0 selects the properties, and the words that
no selected property uses must be zero.

================ ======= =====================================================
property         words   rule
================ ======= =====================================================
even phase       1 to 3  on the pages of mask word 1, each point's phase
                         (atan2 of Q and I) exceeds the previous point's by
                         word 2 (turns x 2^32) within word 3
centreburst      4, 5    on the pages of mask word 4, the largest \|I\| + \|Q\|
                         lies at point word 5
first change     6, 7    on page word 6, the first beat that differs from
                         reference.hex is point word 7
register field   8 to 11 every checked read of address word 9, from operation
                         word 8 on, gives word 11 under mask word 10
scan mode reset  12 to   after the case, word 13 is written to address word
                 14      12 and read back, ``rst_n`` is pulsed low with
                         ``scan_mode`` high, and the register then reads its
                         reset value, word 14
================ ======= =====================================================

The values come from the scenario's construction and the specification, not
from the model's sums:

- Even phase. The fraction run feeds a pure tone 0.1 cycle\ :sup:`-1` above the
  carrier at L = 200 and T = 250, so each point advances 0.1 x 250 / 200 =
  0.125 turn. The cubic interpolator's own phase error on that tone spreads
  over 0.0013 turn across all fractions, and 0.002 turn covers the rounding of
  16-bit points of amplitude 4,000, so the tolerance is 0.0033 turn. A
  fraction counted in points instead of input samples misplaces points by up
  to 0.15 sample, an error of 0.015 turn. The model's points stay within
  0.001 turn.
- Centreburst. The rate loop run takes the index at which the locked grid
  sees the burst before the jump. The burst is moved beforehand by the
  fraction of a point at which the grid sees it, so that the grid's phase
  ripple of about 0.6 step cannot move the peak to a neighbour.
- First change. A one-cycle pulse of 2,047 on ``tone_a`` at cycle s, with
  C_KP = 0x7FFF and no other tone, steps the LO by about an eighth of a turn.
  Through the eight stages of the carrier loop it reaches the mixer at edge
  s + 7, and the half-band output at s + 10 over the tap of the newest sample.
  The first point that can change is the next one delivered at edge s + 11 or
  later. Its index is read from the grid, which the pulse does not touch
  (SCALE = 0). The pulse is placed where that point's fraction lies between
  0.25 and 0.75, because the newest sample's weight vanishes at a fraction of
  zero, and where the mixer and the half-band output both move at once.
- Register field. SLIP_COUNT is cleared once the loops are locked and must
  still read zero at the end of the workload and of the scale run. STATUS
  must show no OVERRUN after eight runs at N = 1 and eight at N = 2.
- Scan mode reset. The model has no ``scan_mode``, so this check runs after
  every operation and beat of the case has finished, and its values come
  from the interface's register map (GRID_STEP, reset value 0x00400000).
  ``scan_mode`` rises two core cycles before ``rst_n`` falls, ``rst_n`` is
  low for two cycles, and ``scan_mode`` falls four cycles after ``rst_n``
  rises. By then the synchronizer has released as well, so its output
  cannot reset the core a second time, and only the bypass can have reset
  the register.

Runs
----

Every run starts from reset, waits for the clear, and configures the block
in the order of the interface's run sequence. The twelve runs of sign-off's
bench take 68,200 core cycles together. They simulate in 0.6 s in the sign-off
bench check, and in about 1.3 s of wall time in Verilator, one after the
other, with each run's start included.

Sign-off's design check takes twelve runs at most, and this testbench plays
one case a run, so the four runs added for the loop reset defects
(``cut_runs``, ``loop_reset_take``, ``loop_reset_slip`` and
``loop_reset_idle``, 13,700 cycles) are played by ``make bench-added`` on the
same testbench, in CI and in the revision's checks. Sign-off plays them too,
as an extra bench of the same top, whose runs its coverage and mutation checks
count beside the twelve, but not at a release. They are not simulated on the
netlists.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 14 14

   * - run
     - L, T, N
     - coverage
     - review items
     - figures
   * - ``+case=workload``
     - 640, 640, 2
     - Sustained accumulation with both loops locked, SCALE = 0.5625, an
       interferogram with noise, ``rd_ready`` high. Throughput over pages 1
       to 4, no slip after lock. Points 512 to 639 use the hi macros of both
       pages. Gives the activity for power.
     - R1
     - points_per_kcycle
   * - ``+case=slips``
     - 128, 128, 2 then 1; 128, 256 and 384, 1
     - Slips ahead and back placed on chosen points: point 0 of run 3's
       first interferogram, on page 0 which held run 1's sums, and in the
       first interferograms of runs 4 to 6. Then N = 1, where two slips ahead
       in one run overrun, and STATUS and DROPPED_COUNT are read with no
       write after the overrun. A constant input makes each sum a count of
       its points. Then two runs at 2 and two at 3 cycles per point, each
       with a slip back at point 40, so that the repeated index takes its
       base from A5 and from A6 on both pages. In the second run at 2 cycles
       per point, where psi_err is the same at every point, two writes of
       PHASE_OFFSET put it at exactly LIMIT, which must not slip, and then at
       LIMIT + 1, which must slip ahead.
     - R1, R2, R5, R6
     -
   * - ``+case=slips_half``
     - 128, 128.5, 2 then 1
     - The same slips on a grid with one empty cycle in 257.
     - R1, R2
     -
   * - ``+case=pages``
     - 400, 400, 1 then 2
     - Eight runs at N = 1, then N = 2 written during a run and eight runs at
       N = 2, ``rd_ready`` high, no overrun. At L = 400 the last sums and the
       drain's zero writes share the lower macros. The first locked host
       clock, and a register sweep at the end.
     - R6, S4
     -
   * - ``+case=min_length``
     - 32, 32, 1 then 2
     - A write of L = 16 (read back as 32, CONFIG_CLAMPED set and cleared),
       then twenty runs at N = 1 and fifteen at N = 2 at the minimum L. The
       second locked host clock, and a register sweep.
     - R7
     -
   * - ``+case=length_change``
     - 256 to 128 to 64, 256, 2
     - L and PERIOD_NOM written during a run (the run keeps 256), then RUN
       cleared, L = 64 written between runs and RUN set again, with the grid
       loop closed. The third locked host clock, and a register sweep.
     - R8, S5
     -
   * - ``+case=scale``
     - 256, 256, 2
     - SCALE = 1.37 on a carrier NCO that wraps every 2.2 cycles, both loops
       locked with no slip, then a phase step of 0.05 turn on ``tone_a`` and
       0.1 turn on ``tone_b``.
     - R3
     -
   * - ``+case=registers``
     - 128, 100, 1
     - Every register written and read back during traffic: clamps of
       RECORD_LENGTH and PERIOD_NOM, fields not listed, unlisted addresses,
       the read-only ID, W1C of STATUS (writes of 0, one bit and all bits),
       counter clears, STATUS polled across run boundaries. L > T sets
       INTERVAL_SAT and slips ahead continuously. ``rd_ready`` is random
       (60% high), then low for 700 cycles, which overruns with reads alone.
       A run ends while the other page still has reads to issue, so its page
       waits in the drain's queue and drains after it. CARRIER_INC is
       2\ :sup:`22` - 8 from the loop reset on, which keeps the LO phase
       8n below a table boundary at cycle n, so that an error in any low bit
       of the carrier NCO moves the LO. The host clock at 20.1 ns, and a
       register sweep at the end.
     - R1, R5
     -
   * - ``+case=core_reset``
     - 128, 128, 1
     - ``rst_n`` alone for 3 cycles during a run and a drain, with a read in
       the first cycle after it. Two more resets, 2 cycles each: one just
       after a write's access, so that the write is performed again, and one
       while the host side takes a read's data. Reconfiguration after each,
       ``rd_ready`` random (80% high). RUN is then cleared and the last
       page drains. A fourth reset falls just after the access of a read of
       RATE_INC, which the host side has taken, so the core performs it again
       and its second acknowledge, with the reset value, arrives after the
       handshake. The scan mode reset follows.
     - S3
     -
   * - ``+case=host_reset``
     - 128, 128, 1
     - ``host_rst_n`` alone, three times, while the readout carries on: before
       the core has seen a write (not performed), while the write's request
       is in the core's synchronizer (GRID_STEP, performed once with the held
       data), and after the access. Each is followed by a read at the release
       edge.
     - S3
     -
   * - ``+case=fraction``
     - 200, 250, 1
     - A pure tone at L < T with an open grid loop. Even phase advance on
       pages 1 to 4 and 6, and the carrier loop's latency from the first
       point that the LO step changes on page 5.
     - S1, R3
     -
   * - ``+case=rate_loop``
     - 200, 250, 1
     - Closed grid loop at L < T on a centreburst train. At cycle 2,300 the
       interferograms and ``tone_b`` move 10 points later, and the burst must
       be back at its index on the last four pages, as on the pages before.
     - S2
     -
   * - ``+case=cut_runs``
     - 32, 32, 2 then 1
     - Four runs whose last interferogram a write of RUN and LOOP_RESET cuts
       to one or two points, with ``rd_ready`` high. The write is aimed at
       the grid's wrap that starts that interferogram or the edge after it,
       so that the run ends with point 0 in A2 or A3 and the drain's first
       read waits for its write. Two cuts are in runs at N = 2. Before each
       of the other two, RUN is cleared and N = 1 written, so that the same
       write starts a run from idle and cuts it, and the run after the next
       is dropped. STATUS (OVERRUN) and DROPPED_COUNT are read at the end.
     - F1
     -
   * - ``+case=loop_reset_take``
     - 32, 32, 2 then 1
     - Runs of N = 2 on an open grid with no tones. L = 40 and N = 1 are
       written in a run's first interferogram, and a loop reset lands 3 and,
       the second time, 6 edges after the grid loads the run's second wrap,
       while that wrap is still on its way to A0. The run that starts at the
       loop reset's wrap takes L = 40 and N = 1, and its page drains 40
       beats. L = 32 and N = 2 are written back in between. The host clock
       runs at the core clock's period, faster than its functional 20 ns, so
       that three writes fit between a run's start and its loop reset.
     - F2
     -
   * - ``+case=loop_reset_slip``
     - 1,024, 1,536, 2
     - L = 1,024 on an open grid with PHASE_OFFSET = 0x10000000, so that
       psi_err lies far below -LIMIT and the grid slips back at every third
       point. A loop reset at point 200 of a run's first interferogram gives
       a wrap at the next point, which the run counts, and no point of the
       cut interferogram lands at index 1023. RUN is then cleared, and a loop
       reset with no run slips back to index 1023, which belongs to no run.
     - F3
     -
   * - ``+case=loop_reset_idle``
     - 42 or 35, 35, 1 or 2
     - One point per cycle on an open grid with no tones, ``rd_ready`` high.
       Twice a run of L = 42 and one of L = 35 follow at N = 1, and N = 2 is
       written in the second, so that its end wrap is a take with a run in
       the grid's view while the first run's page still drains. That wrap
       drops its run, and a loop reset follows the grid's load of it by 7
       and, the second time, 2 edges, before its report reaches the grid. The
       loop reset's wrap is a boundary: the first time its run starts at
       L = 35 and N = 2, the second time the page is still busy and the run
       is dropped. A third loop reset follows a wrap that starts a run by 4
       edges, and its wrap stays a fall of that run. STATUS and
       DROPPED_COUNT are read at the end.
     - F4
     -

R4 and R11 are covered by the floorplan and timing checks, and R9 and R10 by
the final revision's runs, since the normalizer is not built yet.

Loop settings
-------------

The loop gains were chosen with the model, by tracing psi_err, the slip
counters and the period over a run and requiring a settled phase error well
inside LIMIT (1.5 steps) with no slip once the loops are locked.

- Carrier loop, C_KP = 200 and C_KI = 0 on a tone of 1,200 LSB. The detector
  gives about 9,600 sin(error) per cycle, so the loop corrects 2.8e-3 of the
  error per cycle (about 360 cycles). A higher gain moves the LO by the tone's
  double-frequency term, and SCALE carries that ripple into the grid's phase
  error.
- Tone B NCO, B_K = 20,000 (30,000 in the rate loop run) on a tone of 8 LSB.
  The detector gives about 64 sin(error), so the NCO corrects 1.9e-3 of the
  error per cycle. In the workload and rate loop runs tone B sits near
  0.25 cycle\ :sup:`-1`, which puts its double-frequency term near the
  Nyquist rate, where the NCO averages it best.
- Grid loop, G_KP = 16 and G_KI = 1, where it is closed. One step of phase
  error (2^32 / L) moves the period by about 0.08 cycle per point at L = 200.
  After the 10-point jump the model's burst comes back to its index within
  five interferograms, with no overshoot.
- The workload keeps GRID_GAIN at zero. At L = T the period cannot fall below
  one cycle, so any gain would only hold the period above one, and every
  cycle without a point lowers the throughput. The slips remain the grid's
  correction there.

The NCOs start from zero at the loop reset, and a pull-in at these gains takes
thousands of cycles, during which the grid slips. The generator therefore
shifts both tones so that they meet the NCOs in phase at the loop reset, and
writes the settled phase error into PHASE_OFFSET, so that each run starts
locked and centred.

Running
-------

``python3 tests/gen_cases.py`` rebuilds every case from the model (about
50 s), and ``python3 -m model.case check tests/cases/<run>`` compares a
case with the current model. The make include in ``tools/`` builds and runs
every run of the design file in Verilator (``bench``) and in the four-state
simulator (``bench-four-state``), and one case with ``bench-case CASE=<run>``.
The bench was shown to fail on bad inputs: a changed beat, read value, centre
index, phase advance, first-change index, field value or throughput count, a
shortened core.hex and a missing folder each end in ``BENCH FAIL``. So do a
host period of zero in meta.hex, and the registers case played with the
locked host clock instead of its own (its first beat differs, because the
setup ends a cycle earlier). The pages case played at another locked offset
passes, as it should, since none of its outcomes depends on the relation. A
copy of the model that keeps SCALE at 12 bits stops the pages build at the
sweep's read-back of SCALE. A copy of
the model with the Farrow fraction taken in points gives points that deviate
by 0.015 turn in the fraction run, and one without the grid phase in psi_err
loses the burst in the rate loop run, so both properties see the faults they
are meant for even where RTL and model share them.

Not covered
-----------

- SUM_SAT cannot be reached in a bench run. A0 holds 16 bits, and 65,536 x
  32,767 is below 2^31 - 1 while -32,768 x 65,536 is exactly -2^31, so N
  interferograms alone never saturate a sum. Only slips back add points to
  an index. At three or more cycles per point the hold has expired at the
  next point, so a psi_err that stays below -LIMIT repeats one index at
  every point, one addition every three cycles, and no wrap ends the run.
  The cubic's weights add up to at most 1.25 in magnitude, so a point is
  below 1.25 x 19,638 = 24,548 and a sum needs more than 87,400 additions,
  about 262,000 core cycles. That is 3.8 times the twelve runs together,
  which the gate-level simulations repeat. A full-scale constant input,
  about 16,380 per point, would need 393,000 cycles.
- The scan chains are exercised by the scan shift simulation, not by this
  bench. Of the two reset bypasses, the bench checks the core domain's only.
- Two changes drawn by the mutation check show at no port. A pt_index bit
  forced high between points changes only index tags whose valid flag is
  low, and such a tag reaches nothing but the address pins of macros that
  are not enabled. A drain queue whose page select takes the run end's
  page instead of the queued one differs only when the two pages differ,
  which cannot happen. The queue is read in the one cycle after the other
  page's last read, and since its entry a run could have started only on
  that other page, which was busy until that read.

90 MHz grade
------------

The 90 MHz grade (:doc:`specification`, 90 MHz grade) keeps the low-power
ECO's function, so it is judged by the ECO's patched bench, unweakened:
the same testbench, the same eighteen cases and twelve runs, E2's pair
reads, the writes while running and the tracking run. Its RTL is in
``rtl/fast/`` (``designs/cpa_engine_fast.json``). Sign-off adds
``+period_ns=11.111`` to every run.

The cases come from the model, which orders core and host edges by time, so
they are made again at 11,111 ps (``tests/fast/gen_cases_fast.py``, in the
patched copy of ``build/fast/src/``). Every stimulus stays as it was, cycle
for cycle, and every check stays. Host operations take about a fifth more
core cycles at 90 MHz, so the writes, reads and run starts that are placed
against bursts, wraps and loop states move with them
(``tests/fast/gen_cases.patch``):

- ``final/burst_late`` and ``final/dark``: the window writes and their reads
  move 38 cycles later, and the dark case's analysis bounds with them. All 21
  page peaks of ``final/dark`` equal those at 13.333 ns.
- ``final/burst_early``: the stop and the PHASE_OFFSET move come at cycle
  2437 in place of 2400, after the run's last burst, as before.
- ``final/enable_after_off``: both slip writes take the offset that puts
  psi_err at zero in the trace, so written PHASE_OFFSET values change; the
  aims, both slips and the SLIP_COUNT check stay.
- ``final/pair``: the run sequence starts at cycle 40, so that each aimed
  read meets its wrap at, before and after the edge, as at 13.333 ns.
- ``final/tracking``: the first loop reset comes two cycles later, which puts
  psi_err within 0.01 step of zero and the length take before the last
  reset.
- ``final/workload``: the run is 8,100 cycles in place of 8,000, so that its
  last page is drained with the slower host clock below.

A host clock of 19.9 ns slides through every phase of 11.111 ns and meets a
core edge within 1 ps in a few thousand cycles, which the model refuses. The
grade's cases therefore run the host clock at 72/41 core periods (19.51 ns,
41 phases 271 ps apart, each at least 135 ps from a core edge), the
register, workload and tracking runs at 20.008 ns (488 steps of 41 ps, so
that its edges take all 271 phases 41 ps apart), the two locked runs at
1.5 core periods as before, and ``final/loop_reset_take`` and
``final/loop_reset_idle`` at one core period,
as at 13.333 ns. Sign-off's power check needs the host clock at its own
period in the runs that it prices, which the 20.008 ns clock is. The
tracking run (``final/burst_early`` then ``final/tracking``) takes it in both
of its cases, because the check reads the host clock over the whole run.

Sign-off's run of the grade's configuration on its own layout (runs 024g
and 024h, and run 027k of release 1.5) gives these figures, which the
release runs repeat (runs 025 and 028):

- The bench: all twelve runs pass on the RTL with ``clk`` at 11.111 ns and
  the host clock at 16.67 ns (the locked runs), 19.51 ns and 20.008 ns.
  Since release 1.5 the tracking run is among the 20.008 ns ones.
- Coverage: 859 of 860 lines and 332 of 335 branches, as in the low-power
  ECO. The misses are the saturation of a peak of 65,536 in ``gain_peak``
  and the accumulator's two SUM_SAT clamps.
- Mutants: 27 of 30 caught, all 20 control mutants, one proved equivalent.
  The survivors are the low-power ECO's: the rate loop's filter gate enable
  with ``rst_n`` inverted, ``g_prop`` without its reset and the
  accumulator's saturation sign.
- Gate-level runs: all twelve runs pass on the synthesized and the routed
  netlist, each from three random start states and from ones.
- Both netlists are proved equal to each other, and the routed one to the
  RTL on every output and on 3,230 of 4,047 register next states, with 64
  random runs of 20,000 cycles for the rest, which show no difference.

A weakness of the bench at both periods: with ``!ack_sync`` taken out of
the register port's ``take`` term, ``core_reset``, ``host_reset`` and
``registers`` still pass, both at 13.333 ns and at 11.111 ns. The term keeps
a new request from being taken while the acknowledge of an access that a
host reset cut short is still high (``ack_level`` comes from the core side,
which the host reset does not clear). No case issues a request in that
window after a host reset. No mutant of sign-off's draw changes the term.

Two checks hold the grade's RTL to the low-power ECO's:

- The lockstep test (``make lockstep-fast``) runs both RTLs from one random
  stimulus and compares every output port before every edge of either clock,
  with ``clk`` at 11.111 ns and the host clock between 19 and 21 ns, and
  reads of NORM_PEAK among the random reads. CI runs four seeds of 1.5 M core
  cycles; the release runs 16 seeds of 10 M and four more with unknown
  values read as ones (``make lockstep-fast-long``). A planted fault that
  drops one bit of the rate loop's ``r`` sum in one of 4,096 values fails all
  four CI seeds (``make lockstep-fast-fault``). The grade's RTL has no new
  adders, so the fault sits in an adder of the low-power ECO's RTL.
- The unit proof (``make fast-unit-proof``) proves each of the 14 units of
  ``rtl/fast/`` equal to its low-power ECO counterpart with the registers
  paired by name, and the normalizer and the top with free registers,
  because synthesis leaves out the normalizer's unread low product bits.
  Clock gates are taken as enables and ``scan_en`` is held low, and the top's
  proof checks neither glitches nor crossings. All 14 jobs prove.

Low-power revision
------------------

The low-power revision (:doc:`specification`, Power) keeps the final
revision's function at its ports, so the final revision's bench judges it
unchanged: the same testbench, cases and twelve runs, with the workload run
giving the power figure. Its RTL is the final revision's with copies of the
changed modules in ``rtl/lp/``, listed in ``designs/cpa_engine_lp.json``.

The new clock gates are covered as follows:

- The SRAM port gates. A planted fault that keeps one read gate shut for a
  single read of one word fails the workload run on the sums, and one that
  removes the write gate's deselect cycle fails the ``final/registers`` run,
  where a read of a word written earlier meets a stale select. Both are
  faults of the sign-off configuration.
- The idle datapath stages. The workload holds mu and the gains at zero, so
  their gates stay shut there. The ``final/registers`` run moves mu and the
  gains, and in it the Horner gate opens 974 times and the filter gate 985
  times in 1,000 cycles. Writes of the gains or of PERIOD_NOM to and from
  zero while a run is going are in no case of this bench, which cannot
  change in this revision. They are in the ECO's bench (its patched plan,
  NORM_PEAK pair ECO), in the lockstep test and in the loops' proofs.
- The four-state reset check, the scan shift check through every chain and
  the gating report run on the netlist and layout.

Sign-off's coverage reaches every line of the revision's RTL and 323 of 325
branches: the two missed are the accumulator's SUM_SAT clamps, as in the
other revisions. The mutation check catches 26 of 30 mutants and 20 of 20 in
control logic (run 020). Four survive:

- the drain queue's page select and the accumulator's saturation sign, as in
  the final revision;
- ``rst_n`` inverted in the rate loop's filter gate enable, and g_prop
  without its reset. Both act only on values held from power-up, and the
  bench sees nothing of them at the ports. The bench cannot change in this
  revision, so they stay.

Equivalence proves each netlist against the revision's own RTL. Two more
checks hold the revision's RTL to the final revision's:

- The lockstep test (``make lockstep``) runs both RTLs side by side from one
  random stimulus and compares every output port before every edge of either
  clock. The stimulus writes random registers, takes each grid gain, C_KI and
  C_KP to and from zero and writes PERIOD_NOM, starts and stops runs, stalls
  the drain and asserts both resets at random. CI runs four seeds of 1.5 M
  core cycles, and the release 40 seeds of 10 M, eight of them with unknown
  values read as ones. A planted fault that drops the loop reset from the
  grid filter gate's enable fails all four CI seeds (``make
  lockstep-fault``). Deleting gate terms one at a time, 15 of 23 fail all
  four CI seeds, three fail only some, two are never caught (the A5 gate's
  A4-against-A1 term and a drain queue gate at a page hand-over) and three
  are believed to change nothing at the ports. SUM_SAT, scan mode and host
  requests that break the handshake are not reached.
- The sequential proof (``make sequential-proof``, run 021) proves the
  normalizer, drain, register bank, register port, carrier loop and rate
  loop equal to the final revision's units in the reset-based modes, with
  clock gates as enables. The resampler with ``mu_live``, the accumulator and
  the top have no proof. The SRAM wrappers differ at the macro pins by
  design, and the groups with a cycle model of the SRAM gave no answer.
  Where a reset ends exactly on a clock edge, the normalizer and register
  port differ, because their new gates open during reset. Sign-off's
  recovery check keeps the resets' release away from the edge.

Final revision
--------------

The final revision is verified by the same testbench, run on the final
revision's design file (``designs/cpa_engine_norm.json``) with
``+case=final/<run>``. Its cases sit in ``tests/cases/final/`` and are written
by ``python3 tests/gen_cases_final.py`` from the model of the final revision.
The normalizer adds two stages between the resampler and A0, so the base
scenarios that still matter are regenerated as well, with the normalizer in the
path at unity gain. In the workload and pages runs, and in the host reset run
up to its normalized part, the generator also requires the final revision to
drain exactly the base revision's beats, two edges later. A core reset cuts the
two pipelines at different points, so the core reset run is left out of that
comparison.

Every normalizer run uses L = T with one point per cycle, no tones and an
open grid, on a train of real Gaussian bursts without noise. Each
interferogram then reaches the resampler's output exactly as the one before
it, unless its burst amplitude changes. The carrier NCO rests at zero turns,
where the LO has a cosine of 2,047 and a sine of 6, so a burst of amplitude A
peaks at \|I\| + \|Q\| = 2,053 A / 1,024. The saturation run turns the LO to an
eighth of a turn, where the cosine and sine of 1,443 and 1,452 give
2,895 A / 1,024.

Page peak property
~~~~~~~~~~~~~~~~~~

Bit 5 of check.hex word 0 selects the page peak property, which reads
``peak.hex``. Each line holds 25 hex digits, {4'h1, page, low, high}, in
increasing page order, and a line of zeros closes the list. Pages are counted
in drain order, and a page that a core reset cuts short is not counted. At
the last beat of a listed page, the largest \|I\| + \|Q\| of its beats must lie
between low and high, and every listed page must have been drained when the
run ends. The bench prints each checked peak.

The ranges come from the target, N and the burst amplitudes, never from the
model's sums:

================ ======================================================
page             largest \|I\| + \|Q\|
================ ======================================================
normalized       NORM_TARGET x N, within one part in 1,000
unity gain       95% to 102% of the bursts' \|I\| + \|Q\| times N
clamped gain     the same, times 4,095 / 1,024
saturated        65,534 to 65,536 per interferogram (I and Q clamped)
gain held        NORM_TARGET x the sum, over the page's interferograms,
                 of each burst's amplitude over that of the last
                 measured burst before it, within one part in 1,000
================ ======================================================

The gain floor(target x 1,024 / P) falls short of the target by less than
P / 1,024, and the rounding of each point adds half a unit. For the peaks
(4,000 to 23,000) and targets (12,000 to 60,000) of these runs that is below
5 x 10\ :sup:`-4` of the target. The half-band filter and the resampler at a
fraction of zero pass a burst two to three cycles wide almost unchanged,
which the margins of the unscaled pages cover. A missing clamp or a sign flip
puts a saturated page far outside its range.

The class of each page follows from the specification: ENABLE before the
grid edge of the run's boundary, whether the interferogram before the run
was measured, and the amplitudes of the bursts in and before the run. For a
"gain held" page, an interferogram gives a gain when the window in force at
its burst holds the burst and ENABLE is 1 there. The generator takes only
timing from the model (the cycle at which each run starts, at which F
carries each burst, and at which a write lands), and stops if a write of
NORM_WINDOW or NORM_CONTROL lands so close to a burst at F that this reading
would not hold. It also stops if the model's page falls outside its class, so
a model that shares a fault with the RTL is caught before a case is written.
These were seen to stop the build:

- a copy of the model whose peak finder runs only while the active enable is
  1 (the reading that keeps the gain of an earlier normalized run), which
  gives 11,996 on the first N = 1 page of ``enable_after_off`` instead of
  24,000;
- one whose peak finder runs with ENABLE at 0, which gives 40,000 instead of
  50,000 on page 14 of ``toggle``;
- one that sets the largest gain for a zero peak, which gives 48,116 instead
  of 40,000 on page 15 of ``dark``;
- one that forms the window's fit sum at 10 bits, which starts runs under the
  window at START 1,000 and LENGTH 100 in ``burst_late``.

The bench ends in ``BENCH FAIL`` for a range moved 25 above a page's peak
(also on the first normalized page after the core reset of ``core_reset``), a
malformed line, a missing peak.hex and a listed page that is never drained.

Runs
~~~~

The twelve runs of sign-off's bench take 88,800 core cycles together. They
simulate in 0.8 s in the sign-off bench check, and in about 1.5 s of wall time
in Verilator, one after the other. The five runs added for the defects
(``final/cut_runs``, ``final/slips_after_close``, ``final/loop_reset_take``,
``final/loop_reset_slip`` and ``final/loop_reset_idle``, 13,900 cycles) are
played by ``make bench-added``, because sign-off takes twelve runs at most and
this testbench plays one case a run. The final revision, the low-power
revision and the first ECO list them as an extra bench, which sign-off's
coverage and mutation checks count but a release does not.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 14 14

   * - run
     - L, T, N
     - coverage
     - review items
     - figures
   * - ``+case=final/workload``
     - 640, 640, 2
     - The base workload with the normalizer at unity gain. Throughput over
       pages 1 to 4.
     - R1
     - points_per_kcycle
   * - ``+case=final/pages``
     - 400, 400, 1 then 2
     - The base pages run, no overrun, with the first locked host clock. Its
       register sweep includes NORM_CONTROL, NORM_WINDOW and NORM_TARGET and
       reads ID 0x43504102.
     - R6, S4
     -
   * - ``+case=final/registers``
     - 128, 100, 1
     - The base registers run, with ID 0x43504102 and the normalizer's
       registers in place of the unlisted address 0x44, which moves to 0x54.
       CARRIER_GAIN is also written with the complement of the base pattern,
       every bit of C_KP set, and read back (tone A is zero, so the loop
       stays still). NORM_CONTROL is written with every bit but ENABLE,
       NORM_WINDOW and NORM_TARGET with all ones and a pattern, and the
       read-only NORM_GAIN with all ones (it reads 0x400). The host clock at
       20.1 ns, and the final revision's register sweep.
     - R1, R5
     -
   * - ``+case=final/cut_runs``
     - 32, 32, 2 then 1
     - The base cut runs with the normalizer at unity gain, each cut aimed on
       the final revision's trace, where A0 is two edges later.
     - F1
     -
   * - ``+case=final/core_reset``
     - 128, 128, 1 then 2
     - The base core reset run. Then normalized runs on bursts without noise
       at a target of 20,000, in one of which ``rst_n`` falls for 3 cycles
       while the page before drains. NORM_GAIN is read in the first cycle
       after the reset (0x400), then NORM_CONTROL (0) and STATUS (CLEARING).
       The normalizer is set up again with a window on the burst's new index,
       and the first normalized page before the reset and the three after it
       peak at the target. The scan mode reset follows.
     - S3
     -
   * - ``+case=final/host_reset``
     - 128, 128, 1 then 2
     - The base host reset run. Then normalized runs on bursts without noise,
       during which ``host_rst_n`` falls three times, each followed by a read
       at the release edge: while a write of NORM_TARGET = 24,000 is in the
       core's synchronizer (performed once), before the core sees a write of
       16,000 (not performed), and after the access of a write of
       NORM_WINDOW. Two pages peak at 20,000 x 2 and four at 24,000 x 2.
     - S3
     -
   * - ``+case=final/burst_late``
     - 128, 128, 2
     - Centreburst at point 120 (L - 8). A 32-point window on it ends past
       L, so every start is refused. NORM_REFUSED is set, no run starts and
       DROPPED_COUNT stays 0. RUN is cleared and PHASE_OFFSET raised by 56
       steps. The grid slips back 55 times, which leaves the burst at point
       65, and with the window at 48 to 79 and RUN set again nine pages peak
       at the target. Then runs again, and in mid-run a window at START 1,000
       and LENGTH 100, whose end lies past 1,024. The run finishes at the
       target with its gain, the next starts are refused, NORM_REFUSED is set
       and DROPPED_COUNT stays 0. After a write of 1 to NORM_REFUSED, a
       window at START = L with LENGTH 0 is refused as well. With the window
       back, runs start again at the target (14 pages checked).
     - R9
     -
   * - ``+case=final/burst_early``
     - 200, 200, 2
     - Centreburst at point 3 with the window at 0 to 23, so the burst comes
       three points after the gain changes at the wrap. Five pages at the
       target. PHASE_OFFSET is then lowered by 97 steps, the grid slips ahead
       until the burst lies at point 100, and five more pages with the window
       at 88 to 111 peak at the target.
     - R9
     -
   * - ``+case=final/min_window``
     - 32, 32, 2; 128, 256 and 384, 1
     - At the smallest L, a window at 11 to 16 ends 15 points before L and
       is refused. A window at 11 to 15 ends exactly 16 points before L, the
       smallest margin that the fit test accepts. It is written 3 cycles
       after a close of the refused window, whose interferogram does not
       count as measured although its divide ends before the wrap, so the
       first start waits one interferogram. START is 11, so that bits 0, 1
       and 3 of it enter the fit sum on both sides of the boundary. Twenty
       pages at the target, DROPPED_COUNT stays 0.
       Then, with the normalizer still on, the slow segments of the base
       slips run on the same cycles: two runs at 2 and two at 3 cycles per
       point, each with a slip back at point 40, so that the repeated index
       takes its base from A5 and from A6 on both pages. In the second run
       at 2 cycles per point PHASE_OFFSET puts psi_err at exactly LIMIT,
       which must not slip, and then at LIMIT + 1, which must slip ahead.
     - R2, R9
     -
   * - ``+case=final/dark``
     - 128, 128, 2
     - The window lies on a part without signal from the start, so the gain
       stays at unity (NORM_GAIN reads 0x400) and five pages are unscaled.
       The window is moved onto the burst in mid-run (that page is mixed and
       not checked for its peak) and later back onto the dark part, where
       the pages stay at the target, because a zero peak keeps the gain.
       Then windows of LENGTH 0, at START 28 and at START 0 (closed by the
       wrap itself), while the bursts grow from 3,000 to 4,500. The gain is
       kept, so four pages peak at 1.5 x 40,000, and with the window back on
       the burst the last page peaks at the target again.
     - R9
     -
   * - ``+case=final/saturation``
     - 128, 128, 1
     - Bursts that grow 1.25 times per interferogram from 1,500 to 8,100 and
       alternate in sign, with the LO turned to an eighth of a turn by a
       short burst of CARRIER_INC and a target of 60,000. The gain first
       clamps at 4,095, then two pages saturate at both ends of I and Q,
       NORM_SAT is set and cleared, and the pages at the top amplitude peak
       at the target.
     - R9
     -
   * - ``+case=final/toggle``
     - 128, 128, 2
     - ENABLE set and then cleared in mid-run (each run keeps its enable, the
       next takes the new value). ENABLE set 10 edges before a boundary, so
       that the interferogram ending there was not measured and the start
       waits one interferogram, counted nowhere. ENABLE cleared 3 edges after
       a boundary's grid edge (the run is normalized with the held gain), and
       set 3 edges after another (the run is not normalized, but its
       interferograms are measured, so the next run is). All eleven pages
       are checked, and DROPPED_COUNT stays 0. Then, during normalized runs,
       ENABLE is cleared and set again twice within one interferogram: from
       F's point 10 to point 80 of the first burst of 4,500 (the window is
       missed, so the gain of the 3,000 burst before it is kept), and from
       point 56 to point 90 of the first burst of 3,000 after them (the
       divide stops and resumes before the wrap, so the interferogram is
       measured). All eight pages of these runs are checked, and where a
       gain comes from an earlier burst they peak at 2.5 or 1.67 times the
       target instead of twice.
     - R10
     -
   * - ``+case=final/enable_after_off``
     - 128, 128, 2 then 1
     - Normalized runs on bursts of 6,400, then a run without normalization
       in which the bursts halve. ENABLE is set again after that run's first
       window has closed, together with N = 1. The first N = 1 run is scaled
       by the gain of the interferogram just before it and peaks at the
       target, where the gain of the earlier runs would give half of it.
       Then runs at N = 2, with PHASE_OFFSET moved so that the grid slips
       back, and later ahead, at point 30 of a run's first interferogram,
       inside the window (28 to 51) and before the burst. The gain is
       unchanged and all seven pages peak at 2 x 24,000. SLIP_COUNT reads
       0x00010001.
     - S6
     -
   * - ``+case=final/slips_after_close``
     - 64, 64, 4
     - A window at 0 to 47, which ends 16 points before L, on bursts at
       point 24 whose amplitudes cycle through 2,600, 3,400 and 3,000, at a
       target of 16,000. Two PHASE_OFFSET writes, each placed so that the
       register changes exactly three edges before the grid point that it
       must skip, give one slip ahead just after the close in a run's second
       interferogram (15 points from the close to the wrap), and later four
       slips, at the close itself and at every third edge after it, in a
       run's last one (12 points from the close to the wrap at the
       boundary). NORM_GAIN is read after each of those wraps and must give
       the gain of the window just closed, and the next run starts without
       waiting. SLIP_COUNT reads 5. Every page but one is checked for its
       peak. The page of the mid-run slip is not, because its bursts lie on
       two points.
     - S7
     -
   * - ``+case=final/loop_reset_take``
     - 32, 32, 2 then 1
     - The base run with the normalizer at unity gain, whose second loop
       reset lands 8 edges after the grid loads the run's second wrap, as
       many as the grid register leads A0 here.
     - F2
     -
   * - ``+case=final/loop_reset_slip``
     - 1,024, 1,536, 2
     - The base run with the normalizer at unity gain.
     - F3
     -
   * - ``+case=final/loop_reset_idle``
     - 42 or 35, 35, 1 or 2
     - The base run with the normalizer at unity gain, whose first loop
       reset follows the dropping wrap by 9 edges, since the report of a
       decision reaches the grid two edges later here.
     - F4
     -

The five added runs are played by ``make bench-added`` on the final
revision, the low-power revision and the final revision's ECO. The benches
that play ``+then`` (the low-power revision's ECO, the 90 MHz grade and the
wide derivative) play them in sign-off's bench as well, after
``final/registers``, ``final/enable_after_off``, ``final/toggle``,
``final/dark`` and ``final/min_window``.

A line coverage build of the RTL in Verilator reaches every line of the final
revision with these fourteen runs, and every branch except the accumulator's
two SUM_SAT clamps and an arm that NORMALIZE switches off.

Not covered in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- SUM_SAT, for the reasons given for the base revision. The two changes of
  the mutation check that show at no port in the base revision (a pt_index
  bit between points and the drain queue's page select) survive here too.
- The divider's latency is seen only as a bound. ``final/slips_after_close``
  shows that g_next is loaded within 12 cycles of a close, and a slower
  divider scales the interferogram after a slip with the gain before it.
- A loop reset during a normalized run, ENABLE cleared for part of a window
  or across a wrap, and a slip at the burst. The ECO's bench covers all three
  as segments of its runs (``final/host_reset``, ``final/toggle`` and
  ``final/enable_after_off``). They passed on the final revision's RTL before
  the NORM_PEAK reads were added, and pass on the ECO's. Its notes are in the patched copy's
  verification plan (``eco/norm_peak``, built into ``build/final_eco/src``).
- The four-state simulator ran the twelve runs of each revision on the RTL.
  The runs that ``make bench-added`` plays were run in it only on the
  revision of the change that added them. The netlists of the final
  revision were not simulated.

``python3 tests/gen_cases_final.py`` rebuilds the final revision's cases
(about 60 s), and ``python3 -m model.case check tests/cases/final/<run>``
compares one with the current model.
