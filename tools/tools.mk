GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
POPPY = poppy
EQCHECK = eqcheck

# SYNTHESIS
# $(1) design JSON, $(2) constraints, $(3) SRAM Liberty, $(4) output folder
SYNTH_SCRIPT = $(if $(filter fast,$(THIS_REVISION)),tools/synth_fast.tcl,tools/synth.tcl)
define synthesize
mkdir -p $(4)
$(GATESYN) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(4)/synth.log
endef

# LAYOUT
# The flow runs on the placer and router in place of openroad, from the synthesized netlist.
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

# The router's own commands for the clock tree hook
export CLOCK_TREE_TOOL_TCL = $(abspath tools/clock_tree.tcl)

# The ECO's detailed route, with the router's own options
export ECO_ROUTE_TCL = $(abspath tools/eco_route.tcl)

# The router's own command for pricing the workload's power
export POWER_TEST_TOOL_TCL = $(abspath tools/power_test.tcl)

# The router's own settings for repair on failing paths and for spending slack on area
export REPAIR_TOOL_TCL = $(abspath tools/repair.tcl)

# $(1) script, $(2) log; the script reads its files from the environment
define layout_script
$(LAYPNR) -exit -no_splash -threads 8 $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# SIMULATION
# $(1) file list, $(2) top, $(3) seed, $(4) log
define simulate
$(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# EQUIVALENCE
# $(1) design JSON, $(2) reference file; the scan outputs are left out, as the RTL only ties them.
define write_reference
$(GATESYN) ref --top cpa_engine --lib $(SLOW_CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
  -o $(2) $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))') > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }
endef

# $(1) real folder holding work/ (the checker refuses paths through a link), $(2) log
EQUIVALENCE_JOB = tools/eqcheck.yaml
define prove_equal
cp $(EQUIVALENCE_JOB) $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef
