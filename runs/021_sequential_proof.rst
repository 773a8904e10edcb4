Run 021: sequential proof of the low-power RTL against the final RTL
====================================================================

Commit 90db6e8 plus the proof's own files (committed with this record),
``make sequential-proof`` as ``tools/sequential/prove.py`` with a wall
budget of 300 s a job (600 s for the top and the groups with the SRAM's cycle
model), 6 threads. The equivalence checker takes only a gate netlist as its
candidate, so each low-power unit was synthesized and proved against the
reference of the final revision's unit. ``021_sequential_proof.tsv`` is the
script's summary of the 48 jobs of the main call and of the readout job's
second call, with a larger memory limit for synthesis (generated).

Every job holds ``scan_en`` low, takes the new clock gates as enables and
reads cells coarsely. All but the ``reset_race`` jobs also let a register
keep its value when its clear ends on a clock edge (``race: hold``).

============== ======================= ============================================
unit           proved in modes         other outcomes
============== ======================= ============================================
normalizer     settled, twoway, reset, strict: no answer (no one-to-one pairing);
               replace                 reset_race: not equivalent
drain          settled, twoway, reset, strict: no answer
               replace, reset_race
reg_bank       all six
reg_port       settled, twoway, reset, strict: no answer; reset_race: not
               replace                 equivalent
carrier_loop   settled, twoway, reset, strict: no answer
               replace, reset_race
rate_loop      twoway, reset, replace, strict: no answer; settled: no answer in
               reset_race              283 s (``mu_live`` not compared)
rate_loop and  none                    strict: no answer; reset: no relation
resampler                              found in 283 s
sram_512x32    none                    not equivalent at the macro's clock pins,
                                       by design, in all six modes
accumulator    none                    not equivalent at the macro pins, by design
accumulator    none                    could not run: synthesis stopped at the
(SRAM model)                           memory limit, not run again
accumulator    none                    no answer in 571 s
and drain
(SRAM model)
top            none                    not equivalent at the macro pins, by design
============== ======================= ============================================

What this settles
-----------------

- The gain writes to and from zero while running (design review P7) are
  covered at the rate and carrier loops' ports, because every input is free
  in every cycle of those proofs.
- Strict mode cannot pass where a unit gains a clock gate, since the
  checker then finds no partner for the gated registers. The free-register
  modes prove those units.
- The ``reset_race`` counterexamples are real differences of the RTL when a
  reset ends on a clock edge. The new gates open during reset (design
  review P4), so ``reg_rdata[0]`` of the register port and ``measured`` of
  the normalizer load a value where the final revision keeps its reset
  value. In the chip both resets leave their synchronizers just after an
  edge, and sign-off's recovery check holds that timing, so the difference
  is not reached in operation. It is not proved at the top.

What stays open
---------------

- The resampler with ``mu_live`` (design review P8), the accumulator and the
  top have no proof. The SRAM wrappers differ at the macro pins by design
  (gated port clocks and idle ports held at zero), and the groups that
  replace the macro by a cycle model gave no answer or did not run. These
  rest on the bench and on the lockstep test.
- The cycle model of the SRAM takes each port's select at its own edge, so
  the stale-select hazards of design review P1 and P2 lie outside it.
- ``make sequential-proof`` fails as things stand, with 12 of 48 jobs not
  ending as expected: the strict jobs, the two ``reset_race``
  counterexamples, the two budgets spent, and the two groups with the SRAM
  model.
