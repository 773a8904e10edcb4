# SEQUENTIAL EQUIVALENCE OF THE REVISIONS
# The low-power RTL, synthesized unit by unit, is proved against the final revision's RTL in
# the modes of tools/sequential/jobs.yaml. Each job gets SEQUENTIAL_WALL seconds unless its unit
# sets a budget. The target fails unless every job ends as its unit expects.
SEQUENTIAL = build/sequential
SEQUENTIAL_WALL ?= 300
SEQUENTIAL_THREADS ?= 6

sequential-proof: $(SRAM_LIB)
	$(PYTHON) tools/sequential/prove.py --out $(SEQUENTIAL) --sram-lib $(abspath $(SRAM_LIB)) \
	  --cell-lib $(SLOW_CELL_LIB) --wall $(SEQUENTIAL_WALL) --threads $(SEQUENTIAL_THREADS) \
	  $(if $(SEQUENTIAL_UNITS),--units $(SEQUENTIAL_UNITS))

.PHONY: sequential-proof

# 90 MHZ GRADE
# The fast units, synthesized at 11.111 ns, are proved against the low-power ECO's units in the jobs
# of tools/sequential/fast_jobs.yaml, register by register where the registers pair. Every job must
# prove. The ECO's patched copy is made if it is missing.
FAST_PROOF ?= build/fast_unit_proof
FAST_PROOF_WALL ?= 300
FAST_PROOF_THREADS ?= 4

fast-unit-proof: $(SRAM_LIB)
	test -f build/final_lp_eco/src/patched || $(MAKE) --no-print-directory REVISION=final_lp_eco eco-source
	$(PYTHON) tools/sequential/prove.py --jobs tools/sequential/fast_jobs.yaml --out $(FAST_PROOF) \
	  --sram-lib $(abspath $(SRAM_LIB)) --cell-lib $(SLOW_CELL_LIB) --wall $(FAST_PROOF_WALL) \
	  --threads $(FAST_PROOF_THREADS) $(if $(FAST_PROOF_UNITS),--units $(FAST_PROOF_UNITS))

.PHONY: fast-unit-proof
