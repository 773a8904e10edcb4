Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was fixed before the RTL was written. A second set of cases against
the same plan (S1 to S6) followed, and S7 against the final revisions' RTL.
Each row names the test or run that covers it. The testbench runs are those
of :doc:`verification`.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - L = 1,000 and an interferogram period of 1,000.5 cycles. An index that
       steps every cycle repeats one point every 2,001 cycles, which then holds
       1.5 N points and overflows at N = 65,536.
     - high
     - The grid advances by the loop's period per point (at least one cycle),
       a cycle without a grid point carries none, L must not exceed the period
       and INTERVAL_SAT flags a saturated period. Slips are rare whole-point
       corrections, counted in SLIP_COUNT.
     - bench runs ``slips_half`` (L + 0.5) and ``workload`` (L = T), model
       tests of exactly L points per interferogram, and ``registers`` (L > T
       sets INTERVAL_SAT)
   * - R2
     - A slip ahead in a run's first interferogram skips point 500 of a page
       that holds an earlier run, and the next interferogram adds to the stale
       sum. A skipped point 0 delays a swap keyed to point 0.
     - high
     - Both pages are cleared after reset, the drain zeroes each point after
       reading it, every interferogram reads and adds, the run ends on the
       Nth fall of the index, and on overrun the finished page is kept.
     - bench runs ``slips`` (slips in a first interferogram, at point 0, on a
       page with old sums, and an overrun), and the four-state bench runs from
       reset
   * - R3
     - Scale 1.5 and an NCO that wraps every 10 cycles. Scaling the wrapped
       phase gives -0.35 turn where +0.15 is true.
     - high
     - A second accumulator adds the scaled step every cycle (s_acc).
     - bench run ``scale`` (1.37, fast NCO) and the model test of the scaled
       phase
   * - R4
     - The first core counted blocked channels as placeable: 27% overall but
       61% to 66% in the band before scan, taps and repair.
     - high
     - Utilization counts only the placeable area. The core becomes about
       2,320 x 1,940 um with a 450 um band and 130 um channels.
     - floorplan check in CI (band density), and the placement of the final
       netlist in the proposed outline before freeze
   * - R5
     - An overrun happens while the host only polls. With the bank's clock
       gated between writes, the overrun bit is never captured, and the read
       data is an undeclared crossing.
     - medium
     - Only configuration registers are gated. Status, counters, the read data
       hold and the synchronizers run free, and the read data crosses
       qualified by the synchronized acknowledge.
     - bench run ``slips`` (status read after an overrun with no write before
       it), ``registers`` (overrun under back-pressure), and the crossings
       check of sign-off
   * - R6
     - L = 1,024, N = 1, ``rd_ready`` high. The last beat leaves after the next
       swap, so every second run is lost.
     - medium
     - The page is free once its last read is issued, with a four-entry
       output buffer.
     - bench run ``pages`` (eight runs at N = 1 and at N = 2, no overrun)
   * - R7
     - L = 2. The last write of point 0 lands in the cycle in which the drain
       reads it.
     - medium
     - L is clamped to at least 32 on write, which also keeps two wraps
       further apart than the grid is ahead of the run control.
     - bench run ``min_length`` (L = 32, N = 1 and 2, a write of 16)
   * - R8
     - L is written as 512 during a 1,024-point run. The drain then stops
       after 512 beats.
     - medium
     - L is taken at a run boundary and stored with the run (run_l), and the
       drain uses it.
     - bench run ``length_change``
   * - R9
     - A centerburst at point 1,012 of 1,024 with a 32-point window runs over
       the wrap, a zero peak gives the largest gain, and a rising amplitude
       overflows the product.
     - medium
     - The window must end 16 points (the divide time) before L or the run is
       refused (NORM_REFUSED), PHASE_OFFSET moves the centerburst, the gain of
       interferogram j scales all of j + 1, a zero peak keeps the gain, and
       products saturate (NORM_SAT).
     - final revision bench runs ``final/burst_late``, ``final/burst_early``,
       ``final/min_window``, ``final/dark`` and ``final/saturation``
   * - R10
     - The normalizer enable acts at once and the unit is bypassed when off,
       so points in flight are lost or repeated.
     - medium
     - The enable is taken at a run start, the unit stays in the path at
       unity gain, and only the peak finder and divider are gated, by the
       register bit.
     - final revision bench run ``final/toggle``, and the model test that
       unity gain gives the base sums two stages later
   * - R11
     - An SRAM address bit shared by four macros is about 150 fF, and no cell
       drives it within the macro's 0.04 ns limit. Repair stops with
       RSZ-0090.
     - medium
     - A buffer for each macro pin within about 50 um, ``wmask0`` tied high,
       and the remaining pins listed with a maximum transition in the
       constraints.
     - sign-off timing (electrical) at the slow corner and a placement repair
       log free of RSZ-0090

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - L = 800 and a period of 1,000 cycles. The plan took the grid's
       fraction in points, so point 1 at g = 1.6 was placed 0.6 samples back
       where 0.75 is right, and the points were unevenly spaced.
     - high
     - The grid is kept in input samples: r falls by one each cycle and gains
       the period at each point, and its fraction is the resampler's.
     - bench run ``fraction`` (even phase advance of a pure tone at L < T)
   * - S2
     - The grid's position was not fed back into the rate loop, so a grid
       10 points late was never corrected and a resting phase difference
       ramped the interval to its limit.
     - high
     - psi_err subtracts the grid's own phase (the next index times STEP).
       The tone B NCO is steered by its own phase detector.
     - bench run ``rate_loop`` (grid put 10 points off, centerburst returns to
       its index)
   * - S3
     - A host reset while a write's request is in the core's synchronizer
       clears the held address and data, so the core writes zero or a mix.
     - high
     - The held address, write flag and data, and the core's read data hold,
       have no reset, and the host side takes no new request while the core
       still acknowledges an interrupted one.
     - bench run ``host_reset``
   * - S4
     - L = 400, N = 1. The drain's zero writes to points 0 and 1 collide with
       the last write-backs of the finished run in the same macros.
     - medium
     - The drain's first read of a page is issued no earlier than the edge
       after the run ends, and each zero write is made three edges after its
       read, as the accumulator's write-back is. The two write streams cannot
       meet.
     - bench run ``pages`` at L = 400
   * - S5
     - After L changes from 1,000 to 500, the grid filter still holds the old
       period, so the first points of the new run cover half an
       interferogram.
     - medium
     - The host sets PERIOD_NOM with L, and the grid filter is loaded with it
       at the boundary at which L changes. Waiting for a lock report was not
       adopted, because the nominal period makes the grid right from the
       first point.
     - bench run ``length_change``
   * - S6
     - Normalization is off in run B and on again in run C with N = 1. The
       interferogram before run C was never measured.
     - medium
     - A run with normalization on starts only at a wrap that ends one
       complete interferogram measured with the bit set.
     - final revision bench run ``final/enable_after_off``
   * - S7
     - L = 64, N = 4, a window at 0 to 47 that ends 16 points before L, one
       point per cycle, during a normalized run. A slip ahead just after the
       close skips index 49, so the wrap reaches F 15 cycles after the close,
       one edge before the divide loaded g_next. The next interferogram is
       scaled by the gain of the one before, NORM_GAIN shows it, and the
       interferogram does not count as measured. With slip_hold the 16
       indices after the close can pass in 12 points.
     - medium
     - The divide decides the first quotient bit at the close's own edge and
       loads g_next at the 12th edge, which a wrap 12 points after the close
       still meets. The fit rule START + LENGTH + 16 <= L stays. An
       interferogram also needs a window that fitted at its close to count as
       measured, so that no start depends on how soon the divide ends.
     - final revision bench runs ``final/slips_after_close`` (one slip after
       the close in mid-run, and four from the close to a boundary 12 points
       later) and ``final/min_window``, and the model tests of both slip
       patterns and of a window that ends 15 points before L

Review of the NORM_PEAK change
------------------------------

The first ECO of the final revision (NORM_PEAK, :doc:`integration`) changes
the register map, so it was reviewed as the plan was, by a reviewer who had
only the requirements and the change with its design. The design then read
NORM_PEAK as {16'd0, peak}, with a read procedure of three transfers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The 33 spare flops that the change uses have their scan inputs tied,
       so the final revision would lose full scan.
     - high
     - The ECO stage stitches every spare flop that it uses into a chain of
       its clock, in front of the nearest chain flop (one on the same clock
       leaf within 80 um where there is one), and joins its scan enable to
       the nearest scan enable buffer.
     - the scan shift check on the ECO's netlist; ``slack`` in shift mode
   * - E2
     - TARGET 16,384 and peaks of 16,384, 16,000 and 16,384 in three
       interferograms. The host reads NORM_PEAK in the first, NORM_GAIN in
       the second and NORM_PEAK in the third, sees equal peaks and takes
       1,048 as the gain of 16,384.
     - medium
     - Not fixed in this ECO. NORM_PEAK with the gain in [27:16] would make
       one read a pair, but its twelve more bits must cross 500 um of the
       band, which the spare cells of the first plans could not carry within
       the slew limit (run 014). The interface states the three-read
       procedure and its limit, that the reads take less than one
       interferogram.
     - listed open; ECO bench pair reads in 10 runs
   * - E3
     - After a core reset ENABLE is set and a run starts before any window
       has closed. The gain in use is then g_next's reset value with a peak
       of 0, which the design said happens only at the run control's unity.
     - medium
     - The specification states both cases. g_next resets to unity, so a
       peak field of 0 always goes with a unity gain that no peak gave.
     - ECO bench ``final/core_reset`` and ``final/dark`` pair reads
   * - E4
     - If g_next's clock gate were enabled by more than ENABLE, ENABLE
       cleared 15 cycles after a close would load g_next and not
       g_next_peak.
     - high, if the netlist differed
     - The gate's enable is ENABLE, or reset, which holds both registers
       anyway. The equivalence proof of the ECO's netlist against the
       patched RTL covers the load.
     - ``equiv`` and ``rtl`` on the ECO; ECO bench ``final/toggle``
   * - E5
     - Five existing or new nets (the g_next_peak load, the wrap, en_active,
       g_next_peak bit 16 and the read select) gain 16 or more pins across
       the spares, which a single small gate drives past the slew limit.
     - medium
     - Each gets a spare buf_8 at its tap, and the read select two. The wrap
       is made again from the Farrow's output registers, so the existing
       wrap logic sees no new load. The ECO stage also carries every far
       input through a chain of spares within reach (run 014).
     - ``electrical`` and ``slack`` on the ECO
   * - E6
     - The read data register holds its value through its input mux. An OR
       at its input while the held address is 0x54 would OR a later peak
       into the held value.
     - medium
     - The read select includes the synchronized request and the
       acknowledge, which are the register's own load condition.
     - ``equiv`` on the ECO; ECO bench register reads
   * - E7
     - A peak of 65,536 reads as 65,535.
     - low
     - Stated in the interface. The Farrow's output reaches at most 58,914
       in the bench, so only the model's test reaches it.
     - model test of saturation
   * - E8
     - The change named both release 1.0 and release 1.1 as its database.
     - low
     - The ECO is made on release 1.1's final revision, and the change file
       names its nets.
     - ECO stage log
   * - E9
     - The change had no tests and no sign-off plan.
     - medium
     - The ECO has its own configuration with the same limits, a frozen
       table over base layers, pins, pin order, outline and clock tree, and
       its bench in the final revision's twelve runs.
     - whole sign-off run of the ECO configuration


Review of the low-power revision
--------------------------------

The low-power revision (:doc:`specification`, Power) changes the clocking of
the SRAMs and of many register groups, so its plan was reviewed the same way,
by a reviewer who had only the requirements, the Power section and the
sections that it changes (Memories, Clocks, Resets, Scan, Clock tree, Spare
cells). The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The read gate has no deselect edge. After the read of word 511 the lo
       macro's port 1 stops, still selected, while the write-back of word 511
       reaches port 0.
     - medium
     - The read gate stays open for the cycle after each read and through
       the core reset, as the write gate does after a write. The macro
       keeps port 1's row selected while its clock rests low, and a port 0
       write into that row (the write-back of the last point read, a drain's
       zero write while rd_ready stalls, the clear after power-up) is not
       guaranteed at the slow corner.
     - the bench, whose SRAM model makes such a write unknown; faults
       ``sram_read_deselect_missing`` and
       ``fast_sram_read_deselect_missing``, caught by the bench
   * - P2
     - The workload never needs the write deselect edge. At L = 513 a hi
       macro's word 0 is written once and read 513 cycles later with no write
       in between.
     - medium
     - The bench is the final revision's and cannot change in this job. Its
       ``final/registers`` run does fail without the edge, which is how the
       need was found (run 019). A planted fault that removes the edge is in
       the configuration.
     - fault ``sram_deselect_missing``, caught by the bench
   * - P3
     - Gated sinks arrive a gate delay late, and ``sdlclkp_4`` in the macro
       clock path has unequal rise and fall delays, though the macros act on
       both edges.
     - medium
     - The tree builder balances through every gate. Sign-off times the
       macros' falling-edge paths and pulse widths with the gate's own
       delays, and the clock check holds every macro within 500 ps of its own
       registers. ``make gating-report`` lists each macro pin's arrival
       against the registers that feed and read it (run 020).
     - ``slack`` (setup, hold, pulse width) at ss and ff; the clock check;
       the gating report
   * - P4
     - None of the new gates would be opened in reset, so registers behind
       them would not take their reset values in a simulation that starts
       with the reset low.
     - medium
     - Every new gate in front of registers with a reset has the reset in
       its enable, as the existing ones do. The read data registers have no
       reset, and the SRAM port gates need none, because a macro acts only on
       its clock edges and the clear clocks each macro before any read.
     - the four-state reset check on the netlist; the bench
   * - P5
     - Holding idle ports at zero would split 73 shared nets into 328 nets up
       to 1.2 mm long.
     - medium
     - No fix. The accumulator already had a multiplexer for each page half
       on every address and data bit, so the nets are as many as before; the
       change is in their select. Global-route overflow is given in run 020.
     - global-route overflow of run 020
   * - P6
     - The port gates are named as library cells placed in the wrapper, and
       the name ``u_read_data_gate`` stands for gates on both clocks.
     - low
     - The port gates are instances of the ``clock_gate`` wrapper. The gate
       names are per module, each under its own clock, and the Power section
       names each gate with its module.
     - the ``crossings`` check; the gating report
   * - P7
     - The rate and carrier gates look only at the products, not at loads or
       products in flight. A loop reset that reloads g_int, or a gain written
       to zero while a product is in flight, would be lost.
     - high, if so
     - No fault in the design: the filter gate's enable holds the loop reset,
       the length take, either product register nonzero and g_int below one,
       and the integral gate's holds c_inc nonzero and the loop reset. The
       Power section now lists the enables. Writes of the gains to and from
       zero while running are not among the low-power bench's cases, which
       cannot change. The ECO's bench writes each grid gain, C_KI and
       PERIOD_NOM to and from zero while a product is in flight, and the
       lockstep test and the loops' sequential proofs cover them too.
     - ECO bench ``final/tracking`` (seen to fail on a filter gate enable
       without its ``g_inc`` term); ``make lockstep``; run 021
   * - P8
     - ``mu_live`` is not defined, and a flag that followed the period alone
       would freeze the coefficients while a point still needs them.
     - high, if so
     - The Power section defines it: it is registered from the fraction
       gate's own condition or the filter gate's enable, so it is set one
       edge before mu can become nonzero. k0 stays on the free-running clock.
     - the bench's ``final/registers`` run, where the Horner gate opens 974
       times in 1,000 cycles
   * - P9
     - A mutant that ties a new enable high changes nothing at the ports, and
       equivalence proves each netlist against its own RTL only.
     - high
     - Partly. Sign-off's mutant check passes (26 of 30 and 20 of 20 caught),
       and the mutants that changed nothing at the ports were proved
       equivalent and replaced. The lockstep test now compares the low-power
       RTL with the final RTL at every port in every cycle, and the
       sequential proof covers six units (run 021). The resampler, the
       accumulator and the top have no proof.
     - mutants; ``make lockstep`` (seen to fail on a planted gate fault);
       run 021; listed open
   * - P10
     - Gating the spare flops breaks the ECO plan: a fix must also open the
       gate, its flops then arrive about 0.3 ns late, and no chain flop
       shares the gate's output.
     - medium
     - The Spare cells section states the low-power revision's groups: the
       gate is part of the group, an ECO moves ``GATE`` to the tie cell's
       high output in metal, and the flops' late arrival is part of the
       fix's timing. The target check holds the gate as inserted (its drive
       may change) and was seen to fail on a gate whose test enable had
       been moved. No ECO was tried on the low-power revision.
     - the target check; listed open (no trial ECO)
   * - P11
     - The 129.1 mW counts the SRAMs twice, once by their Liberty and once by
       the specification's 6 mW each.
     - high, if so
     - No fix. The figure is sign-off's, which adds the specification's 6 mW
       to each macro's own Liberty power, and the goal is set on that figure.
       The Liberty's share is what the port gates act on. Both rest on the
       SRAM's typical-only view and are marked as estimates.
     - ``power`` in run 020
   * - P12
     - The budget holds only at the workload's setting (L = T, mu zero, grid
       gains and C_KI zero, one point a cycle), which the plan did not list.
     - medium
     - The Power section lists the setting and gives a second figure for
       both revisions at the ``final/registers`` run, where mu and the gains
       move (run 020).
     - sign-off ``power`` with that run as the workload, run 020
   * - P13
     - The estimates add to 39.0 mW, not about 31, and some counts disagree.
     - medium
     - Corrected in the Power section.
     - run 019's table against the estimates
   * - P14
     - No scan flop observes the port gates' enables, so their stuck-at
       faults are untestable.
     - medium
     - No fix. Like the macros' select pins, the enables reach only the
       macros, which scan does not observe. Every new gate but the spares
       takes ``scan_en`` as its test enable, and the shift-mode timing of
       ``SCE`` is in the gating report.
     - the scan shift check; listed open
   * - P15
     - The plan did not state the checks that the revision must pass, and
       some figures named no run.
     - medium
     - The low-power revision has its own configuration and passes the whole
       sign-off in the release run, with its own planted faults; figures name
       their runs.
     - run 020

Review of the NORM_PEAK pair
----------------------------

The functional ECO of the low-power revision (:doc:`integration`, NORM_PEAK
pair) reads the gain in use in NORM_PEAK's [27:16] beside its peak in
[15:0], loaded at one wrap edge. A reviewer who had no part in the plan got
the requirements and the changed sections of the interface and the
specification, with the ECO's estimate, and reported Q1 to Q8. E2 is closed
for this revision by one-read pairs in the ECO's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2
     - The three-read pair of the final revision's ECO, as above.
     - medium
     - Closed in the low-power revision's ECO. One read of NORM_PEAK takes
       both fields at one core edge.
     - ECO bench: E2's case (peaks of 16,384, 16,000 and 16,384 at a target
       of 16,384) and a read at a wrap; model test of E2's case
   * - Q1
     - Costed from the plan's own cell sizes, the change does not fit the
       band: 68% of 649,145 um2 leaves 1,551 um2, and 33 flops of 31.3 um2,
       16 crossings with buf_8 repeaters and six gates that no spare covers
       come to 1,562 um2 (68.002%).
     - high
     - The flops and the gates that feed only them go into free rows of the
       channel just north of the band, above the normalizer. Only the read
       terms, their decode and the repeaters go into the band, and no spare
       is used. The band ends at 67.87%.
     - the floorplan check's band density on the ECO's layout; ECO record
   * - Q2
     - The plan assumed that no neighbouring net is routed again, but the
       final revision's ECO moved 172 neighbours (run 016), which would put
       the rerouted nets above the plan's target.
     - medium
     - The targets were set from a routing trial on the low-power
       revision's database, as proposed: 332 nets rerouted in the trial,
       184 of them with changed pins, and a target of at most 400.
     - ``frozen`` figures of the ECO's sign-off; ECO record
   * - Q3
     - A host cannot tell from ID whether 0x54 has the gain field. On the
       final revision's 1.1 ECO a read of 0x00003A98 decodes as a gain of 0.
     - medium
     - Not fixed in the RTL: the ECO adds the fields that were asked for and
       leaves ID as it is. The interface states which layouts have the
       fields, and that the host must know its chip's layout.
     - listed open
   * - Q4
     - A NORM_TARGET write while the divide runs had no stated outcome.
     - medium
     - The divide takes NORM_TARGET at the window's close, as the RTL
       always did; the specification states it, and the interface's table
       of where requests meet has the row.
     - bench ``final/registers`` target writes against the model
   * - Q5
     - At a peak of 65,536 and a target of 65,535 the gain is 1,023, but the
       peak field reads 65,535, whose gain would be 1,024.
     - low
     - The interface states that a host checking a pair must accept the gain
       of either peak. The bench's pair check does so.
     - model test with a planted peak of 65,536; the bench does not reach
       that peak, and coverage lists the branch (listed open)
   * - Q6
     - The new flops add 16 sinks to the wrap clock gate's net and 17 to the
       measure clock gate's, with no resize or new branch in the plan.
     - low
     - A new flop more than 50 um from any leaf of its clock shares a new
       leaf buffer, a copy of the nearest leaf driver. On the wrap clock
       that buffer hangs behind the existing leaf, so the clock gate keeps
       one branch.
     - sign-off ``clocks``, ``electrical`` and ``slack`` of the ECO revision
   * - Q7
     - One read shows neither the target behind the gain nor whether the
       last window held a signal, so a pair can stay the same while the
       signal is gone.
     - low
     - The interface states what one read does not show.
     - none needed; documentation
   * - Q8
     - The estimate's counts disagreed with each other (16 load muxes for
       17 bits, 55 gates against 49 spares, a sum of 284 given as 285).
     - low
     - The estimate was made again from the matched cones and the routing
       trial, and the specification's table gives each figure with its
       derivation.
     - the ECO stage's report against the estimate (ECO record)

Review of the 90 MHz grade
--------------------------

The 90 MHz grade (:doc:`specification`, 90 MHz grade) keeps the low-power
ECO's function with ``clk`` at 11.111 ns. A reviewer who had no part in its
plan got the requirements and that section, before the layout runs, and
reported G1 to G12. Each is closed in the section or in the integration
notes, or listed open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The synthesis margin of 3.4 ns was the 13.333 ns build's; at
       11.111 ns it is 1.16 ns, less than the worst routed miss of 1.85 ns.
     - high
     - The section gives the 11.111 ns build's own estimate (the clock
       missed by 0.01 ns, on the reset path alone) and the routed result.
     - run 024b, setup at ss met without an RTL change
   * - G2
     - A precomputed NCO increment either goes into the failing ``c_inc``
       stage or adds a ninth loop stage, and does not touch ``theta`` to
       the sine table.
     - medium
     - Taken out of the plan. No RTL fix was needed, and none was built.
     - run 024b
   * - G3
     - The half-band and the resampler each fail in two stages, so cuts
       there add up to four cycles and move the data against the resampler
       interval, which the rate loop cannot follow.
     - medium
     - The section counts the stages and states the alignment. No register
       was added.
     - ``make lockstep-fast``: every port in every cycle against the
       low-power ECO
   * - G4
     - 48 + 52 x 90/75 is 110.4 mW, not 110.0, and the estimate left out
       the plan's own cells.
     - medium
     - The section states that the goal lies 0.4 mW under the scaled
       budget, and estimates the cells that were built.
     - sign-off power of the grade
   * - G5
     - A downsizing margin of 0.2 ns is less than 5% of a 10.7 ns path.
     - medium
     - The flow times downsizing with the constraints' 5% derates and
       0.4 ns of uncertainty, so the margin is on top of both. Sign-off
       times the result with extracted parasitics. The layout of release
       1.5 downsizes at 0.1 ns behind repair margins of 0.25 ns after the
       tree and 0.05 ns after global routing, which the views' agreement
       with sign-off and the estimates' correlation set (runs 026, 027).
     - sign-off ``slack`` of the grade
   * - G6
     - IR drop at a fifth more current was not planned.
     - medium
     - The grade has its own IR run at the workload's power.
     - sign-off ``ir`` of the grade
   * - G7
     - The profile held setup only. The crossings' bounds, recovery and
       removal of the reset tree, the clock gates, the SRAM reads after the
       falling edge and hold at the fast corner all tighten.
     - medium
     - The grade's constraints bound the crossings and the reset inputs by
       11.111 ns, and sign-off times all of these in both modes. The SRAM
       figures stay estimates on a typical-only view.
     - sign-off ``slack``, ``clocks`` and ``crossings`` of the grade
   * - G8
     - Synchronizer MTBF was not recomputed for 2.2 ns less resolution time
       at 1.2 times the rate.
     - low
     - The section gives the estimate. The kit states no resolution time
       constant, so it is an order of magnitude only.
     - none; estimate
   * - G9
     - Nothing said what the host and the system must change for the grade.
     - medium
     - The integration notes list it: ADC, tones and readout at 90 MHz,
       loop and window settings in cycles, and the longest record.
     - integration notes, 90 MHz grade
   * - G10
     - The bench's clocks were not stated; exact 20 ns against 11.111 ns
       reaches only five phases.
     - medium
     - The verification plan states them: a host clock of 20.008 ns that
       slides through 271 phases in the workload, register and tracking
       runs, 72/41 core periods elsewhere, and 19 to 21 ns in the lockstep
       test.
     - bench runs of the grade; ``make lockstep-fast``
   * - G11
     - The narrower row gap had no congestion figure, and 4.5% more band
       may not cover the growth.
     - medium
     - The gap of 41.4 um was built (runs 024d to 024f). The band still held
       68.0 to 68.3%, and the lower row's move took two of its supply straps
       and the gap's strap with it, which the LEF comparison with the base
       abstract fails. The grade keeps the 55.2 um gap and the other
       revisions' straps. Its band held 70.6% in release 1.4, and 67.6% in
       release 1.5, after repair on failing paths after global routing,
       margins set from the measured correlation and a smaller scan enable
       tree. The section gives the global route's overflow and the band
       density of each layout.
     - runs 024e to 024h and 027; ``targets`` of the grade
   * - G12
     - The register-bank gains could be registered beside the loops without
       adding loop latency, and ``r`` and ``s_acc`` had no fix.
     - low
     - Stated in the section as fixes in hand. Neither was needed.
     - run 024b

Review of the wide derivative
-----------------------------

The wide derivative (:doc:`specification`, Wide derivative) puts the low-power
ECO's function into an outline of about 2.5:1. A reviewer who had no part in
its plan got the requirements, the specification and the macro's abstract,
and reported D1 to D5. The review ran beside the first layout (run 029), not
before it, so its findings were checked against that layout too.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan placed page 0 R180 and page 1 MX. For Q that turns both write
       ports away from the Q write channel, into the middle channel and the
       40 um east channel (about 94 signals on 130 tracks).
     - high
     - The rule is the column's place in its pair: the west column R180
       (I page 0, Q page 1), the east column MX. The floorplan script already
       placed them so; the plan's text was wrong and is corrected.
     - run 029 (macro orientations in the floorplan log); ``check-floorplan``
       of the derivative
   * - D2
     - The plan put port 1's address on the east edge. ``addr1[8:7]`` lie on
       the south edge among the write data, so after the flip they face the
       write-side gap, 0.6 mm from ``addr1[1:0]``, and need drivers there.
     - medium
     - The pin sides are corrected from the abstract. Each driver is placed in
       front of its own pin's edge, so both gaps hold two read address drivers
       per macro.
     - run 029; sign-off's slew and capacitance checks
   * - D3
     - The farthest clock sinks are the upper row's outer ``clk1`` drivers,
       2.22 mm from the root, not 2.0 mm, and an expected latency of up to
       3.2 ns breaks the specification's cap of 3.0 ns.
     - medium
     - Reach corrected, the 3.0 ns cap kept. Run 029 gave a mean of 2.90 ns
       at ss for the macros and their registers and 2.90 ns for the port
       registers.
     - run 029; ``clocks_ss_100C_1v60`` of the derivative
   * - D4
     - A row gap of 69.0 um cannot keep both rows 0.15 um above the 0.68 um
       met3 grid, and the plan's heights summed to 0.02 um over the core.
     - low
     - The plan now gives the built figures: rows at 287.11 and 772.63 um, a
       row gap of 68.98 um and a north gap of 40.27 um, both rows on the grid.
       Run 030 later moved the lower row to 289.83 um (row gap 66.26 um), on
       the met3 grid and the routing grid both.
     - run 029 (floorplan log); ``check-floorplan`` of the derivative
   * - D5
     - The floorplan and target checks held the derivative to the other
       revisions' outline and macro orientation, so they would fail it or be
       relaxed without a reason.
     - medium
     - The checks take the derivative's own targets: aspect 2.4 to 2.6,
       unrotated macros with the write edges of each pair facing one channel,
       rows on the met3 grid, and both utilizations reported.
     - ``check-floorplan`` and ``targets`` of the derivative

Defects found in the RTL
------------------------

These defects were found in the RTL against the interface after the reviews
above. Each came with a failing case, and each row names the test that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - L = 32, N = 2, one point per cycle, ``rd_ready`` high. A loop reset
       one or two edges after the wrap that starts a run's last
       interferogram leaves that interferogram one or two points, and the
       drain's first read of the page is captured before the write of point
       0 or at the same edge. The first beats lack the last points or carry
       undefined data. A run at N = 1 started from idle and cut the same way
       fails too.
     - medium
     - The drain issues a read only at an edge at which no point of its page
       and index is in A1 to A3 (:doc:`specification`, Drain). The first
       reads of a normal run never meet such a point, so its drain timing is
       unchanged. A cut page drains one or two cycles late, which at N = 1
       drops the run after the next one and sets OVERRUN.
     - bench runs ``cut_runs`` and ``final/cut_runs``, which fail without
       the fix, and the model test of runs cut to one or two points
   * - F2
     - Runs of N = 2 at L = 32, one point per cycle. L = 40 and N = 1 are
       written in a run's first interferogram, and a loop reset follows the
       grid's load of the second wrap by 3 to 6 edges (3 to 8 in the final
       revision). The grid took its decision from the run control's count,
       which had not yet seen the wrap before, so the next run started with
       L = 32 and N = 2, and the written values came one run late.
     - medium
     - The grid counts the run's interferograms in its own run view and tags
       each take, which travels with its wrap to A0. The run control takes
       the tagged wraps as boundaries and reports each back, and a boundary
       that starts no run ends the view unless F4's open fall stands behind
       it.
     - bench runs ``loop_reset_take`` and ``final/loop_reset_take``, and the
       model tests of a loop reset behind an uncounted wrap and behind a take
   * - F3
     - L = 1,024, N = 2, an open grid with PHASE_OFFSET = 0x10000000 and a
       loop reset at point 200 of a run. psi_err lies far below -LIMIT at the
       first point after the reset, and li = 1023 is below L, so the grid
       slipped back and added that point to index 1023 of the running page.
       The wrap came one point later.
     - medium
     - The slip back is held off at the first point after a loop reset while
       the grid's run view holds a run. With no run the point can still
       repeat index 1023, which belongs to no run.
     - bench runs ``loop_reset_slip`` and ``final/loop_reset_slip``, and the
       model tests at L = 1,024 with a run and without one
   * - F4
     - One point per cycle on an open grid, ``rd_ready`` high. A run of
       L = 35 and N = 1 ends while the page of the run of L = 42 before it
       still drains, and N = 2 is written before its end wrap, which the
       grid's run view takes for the start of a run. That wrap drops its run,
       and a loop reset follows it by up to 7 edges (9 in the final
       revision). The loop reset's wrap reached the grid before the report of
       the drop, so the view counted it as a fall of the run that it assumed,
       and it reached the idle run control untagged: no run started there, and
       none was dropped.
     - medium
     - A wrap that the view counts as a fall while the take ahead of it is
       unreported is an open fall. The run control takes the wrap after a
       boundary that started no run as a boundary, and the report of that
       boundary turns the open fall into the view's take.
     - bench runs ``loop_reset_idle`` and ``final/loop_reset_idle``, and the
       model tests of a loop reset behind a boundary that drops its run
