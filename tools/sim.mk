BENCH_DIR = $(BUILD)/bench
BENCH_TOP = cpa_engine_tb
# The core clock's period, from the design file's first clock
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)
BENCH_THREADS = 4
BENCH_SEED = 1
SRAM_MODEL = tb/sram_model.sv
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_MODELS = -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v

# DESIGN FILE
# Runs are kept one a line with their plusargs joined by commas, so that the shell loop below
# sees one word per run.
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["bench"]["files"] + d["files"]))' 2>/dev/null)
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["bench"]["plusargs"]))' 2>/dev/null | tr ' ' ',')
BENCH_FILES = $(DESIGN_FILES) $(SRAM_MODEL)

.PHONY: bench bench-four-state bench-case

# $(1) log folder, $(2) command that takes the plusargs
define run_bench
@test -n "$(DESIGN_FILES)" || { echo "$(DESIGN_JSON) lists no bench or design files"; exit 1; }
@test -n "$(BENCH_RUNS)" || { echo "$(DESIGN_JSON) lists no bench runs"; exit 1; }
@mkdir -p $(BENCH_DIR)/$(1)
@failed=0; for run in $(BENCH_RUNS); do \
  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr '=/' '__' | tr ',' '.'); \
  log=$(BENCH_DIR)/$(1)/$$name.log; \
  $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
  verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
  figure=$$(grep '^FIGURE ' $$log); \
  printf '%-28s %-12s exit %s %s\n' "$$run" "$${verdict:-no verdict}" "$$status" "$$figure"; \
  test "$$verdict" = "BENCH PASS" -a "$$status" = 0 || failed=1; \
done; test $$failed = 0
endef

# VERILATOR
$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_FILES) $(DESIGN_JSON)
	@test -n "$(DESIGN_FILES)" || { echo "$(DESIGN_JSON) lists no bench or design files"; exit 1; }
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	  --Mdir $(BENCH_DIR)/verilator/obj -o ../$(BENCH_TOP) $(KIT_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	$(call run_bench,verilator,$(BENCH_DIR)/verilator/$(BENCH_TOP))

# POPPY
# Poppy compiles and runs in one call, in four states, and exits 1 on a failed assertion.
bench-four-state:
	$(call run_bench,poppy,$(POPPY) sim --threads 1 --seed $(BENCH_SEED) --top $(BENCH_TOP) $(KIT_MODELS) $(BENCH_FILES))

# ONE CASE
bench-case: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@test -n "$(CASE)" || { echo "give CASE=<folder of tests/cases>"; exit 1; }
	@mkdir -p $(dir $(BENCH_DIR)/verilator/$(CASE).log)
	$(BENCH_DIR)/verilator/$(BENCH_TOP) +case=$(CASE) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator/$(CASE).log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/verilator/$(CASE).log | tail -n 25; grep -q '^BENCH PASS' $(BENCH_DIR)/verilator/$(CASE).log

# WORKLOAD PORT ACTIVITY
# $(1) harness top, $(2) harness file, $(3) plusargs of the run, $(4) output folder, $(5) dump file
define dump_workload_ports
mkdir -p $(4)
verilator --binary --timing --trace -Wno-fatal -j $(BENCH_THREADS) --top-module $(1) --Mdir $(4)/obj -o ../$(1) \
  $(KIT_MODELS) $(BENCH_FILES) $(2) > $(4)/build.log 2>&1 || { tail -30 $(4)/build.log; exit 1; }
$(4)/$(1) $(3) +period_ns=$(BENCH_PERIOD_NS) +dump=$(5) > $(4)/run.log 2>&1 || { tail -30 $(4)/run.log; exit 1; }
grep -q '^BENCH PASS' $(4)/run.log
endef
