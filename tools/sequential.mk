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
