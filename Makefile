# The 90 MHz grade has constraints of its own, with the core clock at 11.111 ns.
SDC_SUFFIX = $(if $(filter fast,$(REVISION)),_fast)
SDC ?= constraints/func$(SDC_SUFFIX).sdc
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# REVISIONS
# Each revision has its own build folder, design, sign-off configuration and utilization limit: the
# base in build/, the final one, with the normalizer, in build/final_rev/, the final one with its
# first ECO in build/final_eco/, the low-power revision of the final one in build/final_lp/, the
# low-power revision with its functional ECO in build/final_lp_eco/, the 90 MHz grade of that one
# in build/fast/, and the wide derivative of that one in build/wide/. REVISION picks all four. A make
# given only some of them would write one revision's stamps from another's inputs, so a set that is
# no revision's stops it.
REVISIONS = base final final_eco final_lp final_lp_eco fast wide
REVISION ?= base
REVISION_base = build design.json signoff/cpa_engine.toml 43
REVISION_final = build/final_rev designs/cpa_engine_norm.json signoff/cpa_engine_norm.toml 48
REVISION_final_eco = build/final_eco eco/norm_peak/design.json signoff/cpa_engine_norm_eco1.toml 48
REVISION_final_lp = build/final_lp designs/cpa_engine_lp.json signoff/cpa_engine_lp.toml 48
REVISION_final_lp_eco = build/final_lp_eco eco/norm_pair/design.json signoff/cpa_engine_lp_eco1.toml 48
REVISION_fast = build/fast designs/cpa_engine_fast.json signoff/cpa_engine_fast.toml 48
REVISION_wide = build/wide designs/cpa_engine_wide.json signoff/cpa_engine_wide.toml 48

BUILD ?= $(word 1,$(REVISION_$(REVISION)))
DESIGN_JSON ?= $(word 2,$(REVISION_$(REVISION)))
SIGNOFF_CONFIG ?= $(word 3,$(REVISION_$(REVISION)))
MAX_UTILIZATION ?= $(word 4,$(REVISION_$(REVISION)))

same_words = $(if $(subst x$(strip $(1)),,x$(strip $(2)))$(subst x$(strip $(2)),,x$(strip $(1))),,yes)
THIS_REVISION := $(firstword $(foreach revision,$(REVISIONS),$(if $(call same_words,$(BUILD) $(DESIGN_JSON) \
                 $(SIGNOFF_CONFIG) $(MAX_UTILIZATION),$(REVISION_$(revision))),$(revision))))
ifeq ($(THIS_REVISION),)
$(error BUILD=$(BUILD) DESIGN_JSON=$(DESIGN_JSON) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) MAX_UTILIZATION=$(MAX_UTILIZATION) \
  are not one revision's settings; give REVISION=base, final, final_eco, final_lp, final_lp_eco, fast or wide instead)
endif

# The low-power revision's layout settings add to the others' and leave them as they are. Its ECO
# keeps them, and the 90 MHz grade and the wide derivative add their own.
LOW_POWER = $(filter final_lp final_lp_eco fast wide,$(THIS_REVISION))
# The final revision and its first ECO downsize cells after global routing, as the low-power one does.
FINAL_LAYOUT = $(filter final final_eco,$(THIS_REVISION))
FINAL_CONFIG = $(if $(FINAL_LAYOUT),flow/config_final.mk,flow/config.mk)
FLOW_CONFIG = $(if $(filter fast wide,$(THIS_REVISION)),flow/config_$(THIS_REVISION).mk,$(if $(LOW_POWER),flow/config_lp.mk,$(FINAL_CONFIG)))
SETTINGS_FLAGS = $(if $(LOW_POWER)$(FINAL_LAYOUT),--settings $(FLOW_CONFIG))
FINAL_LAYOUT_FILES = $(if $(FINAL_LAYOUT),flow/config_final.mk flow/global_route_post_final.tcl flow/downsize_lp.tcl)
LOW_POWER_FILES = $(if $(LOW_POWER),flow/config_lp.mk $(wildcard flow/*_lp.tcl)) \
                  $(if $(filter fast,$(THIS_REVISION)),flow/config_fast.mk $(wildcard flow/*_fast.tcl)) \
                  $(if $(filter wide,$(THIS_REVISION)),flow/config_wide.mk $(wildcard flow/*_wide.tcl))

STAMPS = $(BUILD)/flow/stamps
VIEWS = $(BUILD)/flow/views
SRAM_LIB = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
SLOW_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_NETLIST = $(BUILD)/synth/cpa_engine.v
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
RESULTS = $(BUILD)/orfs/results/sky130hd/cpa_engine/base
LOGS = $(BUILD)/orfs/logs/sky130hd/cpa_engine/base
REPORTS = $(BUILD)/orfs/reports/sky130hd/cpa_engine/base

include tools/tools.mk
include tools/sequential.mk
include tools/sim.mk
include tools/checks.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
       WORK_HOME=$(abspath $(BUILD))/orfs PROJECT_BUILD=$(abspath $(BUILD)) SDC_FILE=$(abspath $(SDC)) $(ORFS_TOOLS)
LAYOUT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd CONSTRAINTS_SDC=$(abspath $(SDC)) \
             SLOW_LIB_FILES="$(SLOW_CELL_LIB) $(abspath $(SRAM_LIB))"

# Stamps hold the hash of a stage's inputs and change only with them, because a fresh checkout gives
# every file a new time. Every make rewrites them as it reads this file, so each writes its own
# temporary file: with a shared one, two makes at once could move a half-written file into place and
# give an unchanged stamp a new time, which redid every stage after it.
define stamp
$(shell mkdir -p $(STAMPS) && new=$(STAMPS)/$(1).new.$$$$ && { echo '$(3)'; sha256sum $(2); } > $$new 2>&1; \
  if cmp -s $$new $(STAMPS)/$(1); then rm -f $$new; else mv -f $$new $(STAMPS)/$(1); fi)$(STAMPS)/$(1)
endef

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FLOORPLAN_FILES = flow/config.mk $(LOW_POWER_FILES) flow/pin_order.csv flow/pins.tcl flow/macros.tcl flow/tapcell.tcl \
                  flow/pdn.tcl flow/scan_swap.tcl tools/tools.mk $(SDC)
PLACE_FILES = flow/global_place_post.tcl flow/sram_drivers.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
              flow/reset_tree.tcl flow/spare_cells.tcl flow/padding.tcl
# The final revision's own settings begin after global routing.
ROUTE_FILES = flow/cts_pre.tcl flow/cts_post.tcl flow/global_route_pre.tcl flow/global_route_post.tcl tools/clock_tree.tcl \
              $(FINAL_LAYOUT_FILES)

.PHONY: synth floorplan place route gds views checks signoff signoff-revision check-floorplan band-area picture \
        congestion-picture equivalence ci

# SRAM VIEWS
$(SRAM_LIB): $(call stamp,views,flow/sram_views.py)
	$(PYTHON) flow/sram_views.py $(VIEWS)

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# An ECO revision's RTL is a patched copy, made from the repository's files and the patch.
ECO_final_eco = eco/norm_peak
ECO_final_lp_eco = eco/norm_pair
ECO = $(ECO_$(THIS_REVISION))
ECO_SOURCE = $(BUILD)/src
# The 90 MHz grade's RTL is in rtl/fast/, and its bench, model, cases and documents are the low-power
# ECO's patched copy.
SOURCE_PATCH_fast = eco/norm_pair
# The wide derivative is the low-power ECO's function, built from that ECO's patched copy.
SOURCE_PATCH_wide = eco/norm_pair
SOURCE_PATCH = $(or $(ECO),$(SOURCE_PATCH_$(THIS_REVISION)))
# Its cases are made again at its own clock period.
CASE_PERIOD_PS = $(if $(filter fast,$(THIS_REVISION)),11111)
FINAL_RESULTS = build/final_rev/orfs/results/sky130hd/cpa_engine/base
LP_RESULTS = build/final_lp/orfs/results/sky130hd/cpa_engine/base
ifneq ($(SOURCE_PATCH),)
ECO_INPUTS = $(SOURCE_PATCH)/change.patch $(wildcard rtl/*.sv rtl/lp/*.sv tb/*.sv model/*.py tests/*.py doc/*.rst) \
             $(if $(CASE_PERIOD_PS),$(wildcard tests/fast/*)) \
             designs/cpa_engine_norm.json designs/cpa_engine_lp.json
ECO_SOURCE_DONE = $(ECO_SOURCE)/patched
endif
ifneq ($(or $(ECO),$(filter wide,$(THIS_REVISION))),)
SYNTH_INPUTS = $(DESIGN_JSON) $(ECO_INPUTS)
SYNTH_SOURCE = $(ECO_SOURCE_DONE)
else
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES)
endif
ifeq ($(THIS_REVISION),final_eco)
TARGET_FLAGS = --eco-used $(BUILD)/eco/spares_used.csv
endif

$(SYNTH_NETLIST): $(call stamp,synth,$(SYNTH_INPUTS) $(SDC) $(SYNTH_SCRIPT),$(DESIGN_JSON) $(SDC)) $(SRAM_LIB) $(SYNTH_SOURCE)
	test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	$(call synthesize,$(DESIGN_JSON),$(SDC),$(SRAM_LIB),$(BUILD)/synth)

# WORKLOAD PORT ACTIVITY
# The low-power revision's placement and repairs price the power of the bench's workload run, from
# a dump of the engine's ports. The dump's date is dropped, so that the file changes only with the run.
WORKLOAD_RUN = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print([p for p in d["bench"]["plusargs"] if "workload" in p][0])' 2>/dev/null)
WORKLOAD_VCD = $(BUILD)/activity/workload_ports.vcd

$(WORKLOAD_VCD): $(call stamp,workload_ports,$(BENCH_FILES) scripts/workload_ports_tb.sv $(DESIGN_JSON) $(wildcard tests/cases/final/workload/*)) \
    $(if $(filter fast wide,$(THIS_REVISION)),$(ECO_SOURCE_DONE))
	test -n "$(WORKLOAD_RUN)" || { echo "$(DESIGN_JSON) names no workload run"; exit 1; }
	$(call dump_workload_ports,workload_ports_tb,scripts/workload_ports_tb.sv,$(WORKLOAD_RUN),$(@D),$(@D)/dump.vcd)
	sed '/^\$$date/,/\$$end/d' $(@D)/dump.vcd > $@.new && mv $@.new $@
	rm -f $(@D)/dump.vcd

# FLOORPLAN
floorplan: $(BUILD)/floorplan/cpa_engine.def

$(RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(call stamp,floorplan,$(FLOORPLAN_FILES),$(SDC))
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	$(ORFS) do-yosys do-1_synth
	$(ORFS) do-floorplan

$(BUILD)/floorplan/cpa_engine.def: $(RESULTS)/2_floorplan.odb
	mkdir -p $(@D)
	DATABASE=$< DEF_FILE=$@ $(call layout_script,flow/write_def.tcl,$(@D)/write_def.log)

# PLACEMENT
place: $(BUILD)/place/cpa_engine.def $(BUILD)/place/checks.pass

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call stamp,place,$(PLACE_FILES)) $(if $(LOW_POWER_FILES),$(WORKLOAD_VCD))
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place

$(BUILD)/place/cpa_engine.def: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	DATABASE=$< DEF_FILE=$@ $(call layout_script,flow/write_def.tcl,$(@D)/write_def.log)

# The placed design must have every endpoint constrained, every constraint matching, legal macros
# and every supply pin connected.
$(BUILD)/place/checks.pass: $(RESULTS)/3_place.odb $(call stamp,checks,flow/place_checks.tcl $(SDC))
	mkdir -p $(@D)
	rm -f $@
	DATABASE=$< SETUP_REPORT=$(@D)/check_setup.txt $(LAYOUT_ENV) \
	  $(call layout_script,flow/place_checks.tcl,$(@D)/checks.log)
	! grep -h "not found\|matches nothing" $(@D)/checks.log $(LOGS)/2_1_floorplan.log
	touch $@

check-floorplan: $(BUILD)/place/cpa_engine.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place/cpa_engine.def --netlist $(SYNTH_NETLIST) $(SETTINGS_FLAGS) --lef $(CELL_LEF) \
	  --lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef --max-utilization $(MAX_UTILIZATION)

# BAND AREA BY KIND
# An ECO revision's layout keeps the cells and names of the layout it was made on, so its cells are
# matched against that revision's netlist.
LAYOUT_NETLIST_final_eco = build/final_rev/synth/cpa_engine.v
LAYOUT_NETLIST_final_lp_eco = build/final_lp/synth/cpa_engine.v

band-area:
	$(PYTHON) scripts/band_area.py --lef $(CELL_LEF) --lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --layout final_lp_eco build/final_lp_eco/final/cpa_engine.def $(LAYOUT_NETLIST_final_lp_eco) flow/config_lp.mk \
	  --layout $(THIS_REVISION) $(BUILD)/final/cpa_engine.def $(or $(LAYOUT_NETLIST_$(THIS_REVISION)),$(SYNTH_NETLIST)) \
	  $(FLOW_CONFIG) > $(BUILD)/band_area.txt.new && mv $(BUILD)/band_area.txt.new $(BUILD)/band_area.txt

# EQUIVALENCE
# The placed netlist, with scan stitched and scan_en held low, is proved equal to the RTL.
EQUIVALENCE = $(realpath $(BUILD))/equivalence

equivalence: $(BUILD)/equivalence/pass

$(BUILD)/equivalence/pass: $(RESULTS)/3_place.odb $(SYNTH_NETLIST) $(call stamp,equivalence,$(EQUIVALENCE_JOB) flow/write_netlist.tcl)
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/work
	$(call write_reference,$(DESIGN_JSON),$(EQUIVALENCE)/work/reference.v)
	DATABASE=$(abspath $<) NETLIST=$(EQUIVALENCE)/work/placed.v \
	  $(call layout_script,flow/write_netlist.tcl,$(EQUIVALENCE)/write_netlist.log)
	cp $(SLOW_CELL_LIB) $(EQUIVALENCE)/work/cells.lib
	cp $(SRAM_LIB) $(EQUIVALENCE)/work/sram.lib
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE)/work/stages
	$(call prove_equal,$(EQUIVALENCE),$(EQUIVALENCE)/equivalence.log)
	touch $@

# CLOCK TREE AND ROUTING
route: $(BUILD)/route/cpa_engine.def

# The router writes a congestion report only while overflow is left, so old reports go first.
$(RESULTS)/5_route.odb: $(RESULTS)/3_place.odb $(call stamp,route,$(ROUTE_FILES))
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(REPORTS)/congestion*.rpt
	$(ORFS) do-cts do-route

$(BUILD)/route/cpa_engine.def: $(RESULTS)/5_route.odb
	mkdir -p $(@D)
	DATABASE=$< DEF_FILE=$@ $(call layout_script,flow/write_def.tcl,$(@D)/write_def.log)

# FINAL LAYOUT
gds: $(BUILD)/final/cpa_engine.def $(BUILD)/final/cpa_engine.gds

ifeq ($(ECO)$(filter fast,$(THIS_REVISION)),)
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
endif

# CLOCK SLEW ECO ON THE 90 MHZ GRADE AND THE WIDE DERIVATIVE
# The tree's balance rounds give branches delay by downsizing their drivers, judged on placement
# estimates, and left one long gated branch of the grade over the slew limit once routed (run 032).
# The routed database is mended in place of the flow's fill step: every clock driver with a pin over
# the limit less the flow's slew margin is sized up, legalised with every other cell locked, and its
# nets alone are routed again. The flow's final report and GDS merge then run on the result. On the
# wide derivative the reset tree's nets are mended too, since its root drives a buf_16 1,046 um away
# across the lower outline (run 035).
ifneq ($(filter fast wide,$(THIS_REVISION)),)
CLOCK_ECO = $(BUILD)/clock_eco

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(SRAM_LIB) \
    $(call stamp,clock_slew_eco,flow/clock_slew_eco.tcl flow/extract.tcl tools/eco_route.tcl $(SDC))
	rm -f $(RESULTS)/6_*
	rm -rf $(CLOCK_ECO)
	mkdir -p $(CLOCK_ECO)
	START_DATABASE=$(abspath $<) DATABASE=$(abspath $(RESULTS))/6_1_fill.odb ECO_REPORTS=$(abspath $(CLOCK_ECO)) \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(abspath $(VIEWS))/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
	  NOMINAL_TECH_LEF=$(NOMINAL_TECH_LEF) RC_RULES=$(RC_RULES_ss_100C_1v60) \
	  SLEW_MARGIN=$(shell sed -n 's/^export SLEW_MARGIN *= *//p' flow/config.mk) \
	  SLEW_ECO_RESET_TREE=$(if $(filter wide,$(THIS_REVISION)),1,0) \
	  $(LAYOUT_ENV) $(call layout_script,flow/clock_slew_eco.tcl,$(CLOCK_ECO)/eco.log)
	grep "^Clock slew ECO:" $(CLOCK_ECO)/eco.log
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endif

$(BUILD)/final/cpa_engine.def: $(RESULTS)/6_final.odb
	mkdir -p $(@D)
	DATABASE=$< DEF_FILE=$@ $(call layout_script,flow/write_def.tcl,$(@D)/write_def.log)

$(BUILD)/final/cpa_engine.gds: $(RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.gds $@

# ECO ON THE FINAL REVISION
# The final revision's RTL, bench and scripts stay as they are, so that the flow still makes its
# database. An ECO has two files in its folder: a patch of the RTL, model, interface and bench,
# which is applied to a copy, and a change file of spare-cell logic, which flow/eco.tcl makes on
# the final revision's routed database with metal alone. The next ECO needs only a new folder.
ifneq ($(SOURCE_PATCH),)
# The revision's cases are made again by the patched model.
$(ECO_SOURCE_DONE): $(call stamp,eco_source,$(ECO_INPUTS))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests $(ECO_SOURCE)/doc
	cp -r rtl tb model designs $(ECO_SOURCE)/
	cp tests/*.py $(ECO_SOURCE)/tests/
	cp doc/*.rst $(ECO_SOURCE)/doc/
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(SOURCE_PATCH)/change.patch
	cd $(ECO_SOURCE) && $(PYTHON) tests/gen_cases_final.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	$(if $(CASE_PERIOD_PS),patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < tests/fast/gen_cases.patch)
	$(if $(CASE_PERIOD_PS),cd $(ECO_SOURCE) && $(PYTHON) $(CURDIR)/tests/fast/gen_cases_fast.py --period-ps $(CASE_PERIOD_PS) \
	  > gen_cases_fast.log 2>&1 || { tail -20 gen_cases_fast.log; exit 1; })
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE_DONE)
endif

ifeq ($(THIS_REVISION),final_eco)
.PHONY: final-layout

# The start is the final revision's routed database, which its own make brings up to date first.
$(FINAL_RESULTS)/6_final.odb: final-layout
final-layout:
	$(MAKE) --no-print-directory REVISION=final gds

$(RESULTS)/6_final.odb: $(FINAL_RESULTS)/6_final.odb $(call stamp,eco_layout,flow/eco.tcl tools/eco_route.tcl $(ECO)/change.tcl) $(SRAM_LIB)
	rm -rf $(RESULTS) $(LOGS) $(BUILD)/eco
	mkdir -p $(RESULTS) $(LOGS) $(BUILD)/eco
	START_DATABASE=$< CHANGE=$(ECO)/change.tcl ECO_REPORTS=$(BUILD)/eco DATABASE=$(RESULTS)/6_eco.odb \
	  DEF_FILE=$(RESULTS)/6_final.def $(call layout_script,flow/eco.tcl,$(BUILD)/eco/eco.log)
	grep "^Free spares\|^Scan:\|^ECO:" $(BUILD)/eco/eco.log
	$(ORFS) do-gds
	mv $(RESULTS)/6_eco.odb $@
endif

# FUNCTIONAL ECO ON THE LOW-POWER REVISION
# The patched RTL is synthesized, and its changed registers' fan-in cones are copied into the
# low-power revision's routed database, with every unchanged cell kept in place. Only the nets whose
# pins change are routed again.
ifeq ($(THIS_REVISION),final_lp_eco)
.PHONY: lp-layout
$(LP_RESULTS)/6_final.odb: lp-layout
lp-layout:
	$(MAKE) --no-print-directory REVISION=final_lp gds

$(RESULTS)/6_final.odb: $(LP_RESULTS)/6_final.odb $(SYNTH_NETLIST) $(SRAM_LIB) \
    $(call stamp,eco_layout,$(wildcard $(ECO)/*.tcl $(ECO)/*.py) tools/eco_route.tcl)
	rm -rf $(RESULTS) $(LOGS) $(BUILD)/eco
	mkdir -p $(RESULTS) $(LOGS) $(BUILD)/eco
	START_DATABASE=$< ECO_NETLIST=$(SYNTH_NETLIST) ECO_REPORTS=$(BUILD)/eco DATABASE=$(RESULTS)/6_eco.odb \
	  DEF_FILE=$(RESULTS)/6_final.def RC_RULES=$(RC_RULES_ss_100C_1v60) \
	  SRAM_HALO=$(shell sed -n 's/^export SRAM_HALO *= *//p' flow/config.mk) \
	  $(LAYOUT_ENV) $(call layout_script,$(ECO)/eco.tcl,$(BUILD)/eco/eco.log)
	grep "^ECO:" $(BUILD)/eco/eco.log
	$(ORFS) do-gds
	mv $(RESULTS)/6_eco.odb $@

# The added cells and the changed nets, on the ECO'd layout
.PHONY: eco-picture-lp
eco-picture-lp: $(BUILD)/eco/eco.png

$(BUILD)/eco/eco.png: $(BUILD)/final/cpa_engine.def $(ECO)/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE=$(abspath $@) CELLS_ADDED=$(abspath $(BUILD)/eco/cells_added.txt) \
	  NETS_CHANGED=$(abspath $(BUILD)/eco/nets_changed.txt) SRAM_LEF=$(abspath $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash $(ECO)/picture.tcl > $(BUILD)/eco/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/eco/picture.log; exit 1; }
endif

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, from constraints without the
# driving cell, which would otherwise be counted into every arc of the model.
VIEW_DIR = $(BUILD)/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
VIEW_THREADS = 6

VIEW_MODES = func shift
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
NOMINAL_TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
HANDOFF_PAIRS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode).$(corner)))
HANDOFF_SDCS = $(foreach pair,$(HANDOFF_PAIRS),$(VIEW_DIR)/cpa_engine.$(pair).sdc)
SLACK_DIR = $(VIEW_DIR)/sdc_slacks

# The final revision takes the base's place in the chip, so its abstract must have the base's outline,
# pins and supply straps. Its views are made after the base's, and the comparison is one of them.
# The wide derivative has an outline of its own, so its abstract is compared with none.
LEF_REFERENCE = build/views/cpa_engine.lef
ifeq ($(filter wide,$(THIS_REVISION))$(filter $(abspath $(VIEW_DIR)/cpa_engine.lef),$(abspath $(LEF_REFERENCE))),)
LEF_COMPARISON = $(VIEW_DIR)/lef_compare.txt
endif

views: $(VIEW_DIR)/cpa_engine.gds $(VIEW_DIR)/cpa_engine.lef $(VIEW_DIR)/cpa_engine.v $(VIEW_DIR)/pin_order.csv \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cpa_engine.$(corner).lib $(VIEW_DIR)/cpa_engine.$(corner).spef) \
       $(HANDOFF_SDCS) $(VIEW_DIR)/sdc_slacks.txt $(VIEW_DIR)/met5_straps.txt $(VIEW_DIR)/notes.rst $(LEF_COMPARISON)

$(VIEW_DIR)/cpa_engine.gds: $(BUILD)/final/cpa_engine.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/pin_order.csv: flow/pin_order.csv
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/model.sdc: $(call stamp,model_constraints,$(SDC),$(SDC))
	mkdir -p $(@D)
	grep -v set_driving_cell $(SDC) > $@
	grep -q create_clock $@

$(VIEW_DIR)/cpa_engine.lef $(VIEW_DIR)/cpa_engine.v $(VIEW_DIR)/cpa_engine.pg.v &: $(BUILD)/final/cpa_engine.def \
    $(call stamp,abstract,flow/views.tcl)
	mkdir -p $(VIEW_DIR)
	DATABASE=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEW_DIR) LAYOUT_THREADS=$(VIEW_THREADS) \
	  $(call layout_script,flow/views.tcl,$(VIEW_DIR)/views.log)

# Each corner's SPEF is extracted by OpenROAD from the routed DEF, with the kit's cut resistances,
# because that is the extraction that sign-off times. The router's own extraction gave short nets up
# to 60% more capacitance, and the worst paths at ss 0.16 to 0.26 ns less slack (run 026).
$(VIEW_DIR)/cpa_engine.%.spef: $(BUILD)/final/cpa_engine.def $(SRAM_LIB) $(call stamp,extraction,flow/extract.tcl)
	mkdir -p $(VIEW_DIR)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef" DEF_FILE=$< \
	  NOMINAL_TECH_LEF=$(NOMINAL_TECH_LEF) RC_RULES=$(RC_RULES_$*) SPEF=$@.new \
	  openroad -no_splash -exit -threads $(VIEW_THREADS) flow/extract.tcl > $(VIEW_DIR)/extract_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/extract_$*.log; exit 1; }
	mv $@.new $@

$(VIEW_DIR)/cpa_engine.%.lib: $(VIEW_DIR)/cpa_engine.%.spef $(VIEW_DIR)/model.sdc $(SRAM_LIB) \
    $(call stamp,timing_views,flow/timing_view.tcl)
	CORNER=$* LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(abspath $(SRAM_LIB))" SPEF=$< \
	  DATABASE=$(RESULTS)/6_final.odb MODEL_SDC=$(VIEW_DIR)/model.sdc VIEWS_DIR=$(VIEW_DIR) LAYOUT_THREADS=$(VIEW_THREADS) \
	  $(call layout_script,flow/timing_view.tcl,$(VIEW_DIR)/timing_$*.log)

# HAND-OFF CONSTRAINTS
# The project's constraints take their port budgets from the sign-off helper, which the chip's tools
# lack. Each mode and corner gets a copy with the budgets resolved into plain delays, and both are
# timed alike to show that every slack stays the same. They run in OpenROAD, the timer in which
# sign-off resolves the budgets, because the router's timer picks another reference register.

# $(1) mode.corner, $(2) constraints, $(3) project or handoff, $(4) more settings
define handoff_timing
VIEW_THREADS=$(VIEW_THREADS) LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
  DEF_FILE=$(BUILD)/final/cpa_engine.def CORNER=$(lastword $(subst ., ,$(1))) SPEF=$(VIEW_DIR)/cpa_engine.$(lastword $(subst ., ,$(1))).spef \
  LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(lastword $(subst ., ,$(1))).lib $(SRAM_LIB)" CONSTRAINTS_SDC=$(2) \
  SLACKS=$(SLACK_DIR)/$(1).$(3).tsv $(4) openroad -no_splash -exit flow/handoff_sdc.tcl > $(SLACK_DIR)/$(1).$(3).log 2>&1 \
  || { tail -20 $(SLACK_DIR)/$(1).$(3).log; exit 1; }
endef

$(HANDOFF_SDCS): $(VIEW_DIR)/cpa_engine.%.sdc: $(BUILD)/final/cpa_engine.def $(SRAM_LIB) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cpa_engine.$(corner).spef) \
    $(call stamp,handoff_constraints,constraints/func$(SDC_SUFFIX).sdc constraints/shift$(SDC_SUFFIX).sdc flow/handoff_sdc.tcl)
	mkdir -p $(SLACK_DIR)
	$(call handoff_timing,$*,constraints/$(firstword $(subst ., ,$*))$(SDC_SUFFIX).sdc,project,HANDOFF_SDC=$@)

$(SLACK_DIR)/%.handoff.tsv: $(VIEW_DIR)/cpa_engine.%.sdc
	$(call handoff_timing,$*,$<,handoff)

# The record is kept only when every slack agrees, so that a miss is found again by the next make.
$(VIEW_DIR)/sdc_slacks.txt: $(foreach pair,$(HANDOFF_PAIRS),$(SLACK_DIR)/$(pair).handoff.tsv) scripts/compare_slacks.py
	$(PYTHON) scripts/compare_slacks.py $(SLACK_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) > $(SLACK_DIR)/compare.txt; \
	  status=$$?; cat $(SLACK_DIR)/compare.txt; test $$status -eq 0 && cp $(SLACK_DIR)/compare.txt $@

$(VIEW_DIR)/met5_straps.txt: $(BUILD)/final/cpa_engine.def scripts/met5_straps.py
	$(PYTHON) scripts/met5_straps.py $< --sram-lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef > $@.new && mv $@.new $@

# Copies of the project's constraints left by earlier builds source the helper, so they are removed
# to keep them from being handed off.
$(VIEW_DIR)/notes.rst: $(HANDOFF_SDCS) $(VIEW_DIR)/sdc_slacks.txt $(VIEW_DIR)/met5_straps.txt $(VIEW_DIR)/pin_order.csv \
    $(VIEW_DIR)/cpa_engine.lef $(VIEW_DIR)/cpa_engine.v $(VIEW_DIR)/cpa_engine.gds scripts/view_notes.py
	rm -f $(VIEW_DIR)/func.sdc $(VIEW_DIR)/shift.sdc
	$(PYTHON) scripts/view_notes.py $(VIEW_DIR) --design $(DESIGN_JSON) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	  > $@.new && mv $@.new $@

# VIEWS AGAINST SIGN-OFF
# The five worst setup paths at ss and hold paths at ff of the functional mode, as sign-off times them
# (OpenROAD, its parasitics, the project's constraints), are timed again through the same pins in the
# router's session on the routed database and the views' parasitics. The slacks must agree within
# COMPARE_TOLERANCE. The views' model constraints leave out the ports' driving cell, which the chip's
# own timing supplies, so both sessions read the project's constraints, which name the driver that
# sign-off gives the ports. Sign-off must have run on the layout first.
SIGNOFF_NAME = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get("name", "cpa_engine"))' $(SIGNOFF_CONFIG))
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
COMPARE_DIR = $(VIEW_DIR)/compare
COMPARED_SPEF_DIR ?= $(VIEW_DIR)
COMPARE_TOLERANCE = 0.05
SIGNOFF_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# $(1) corner, $(2) max or min
define compare_corner
mkdir -p $(COMPARE_DIR); \
test -f $(SIGNOFF_OUT)/parasitics/$(1).spef || { echo "no sign-off parasitics in $(SIGNOFF_OUT)"; exit 1; }; \
LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SIGNOFF_SRAM_LIB)" \
  LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef" DEF_FILE=$(BUILD)/final/cpa_engine.def \
  CONSTRAINTS_SDC=$(SDC) SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef SIDE=$(2) PATH_COUNT=5 PATHS_OUT=$(COMPARE_DIR)/$(1).paths \
  openroad -no_splash -exit -threads $(VIEW_THREADS) scripts/view_paths.tcl > $(COMPARE_DIR)/$(1).signoff.rpt 2>&1 \
  || { tail -20 $(COMPARE_DIR)/$(1).signoff.rpt; exit 1; }; \
LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(abspath $(SRAM_LIB))" DATABASE=$(RESULTS)/6_final.odb \
  CONSTRAINTS_SDC=$(SDC) SPEF=$(COMPARED_SPEF_DIR)/cpa_engine.$(1).spef SIDE=$(2) PATHS_IN=$(COMPARE_DIR)/$(1).paths \
  $(call layout_script,scripts/view_paths.tcl,$(COMPARE_DIR)/$(1).views.rpt); \
$(PYTHON) scripts/compare_views.py $(COMPARE_DIR)/$(1).signoff.rpt $(COMPARE_DIR)/$(1).views.rpt \
  --signoff-spef $(SIGNOFF_OUT)/parasitics/$(1).spef --views-spef $(COMPARED_SPEF_DIR)/cpa_engine.$(1).spef \
  --tolerance $(COMPARE_TOLERANCE) --label "$(THIS_REVISION) $(1) $(2)" > $(COMPARE_DIR)/$(1).txt; \
  status=$$?; tail -n 1 $(COMPARE_DIR)/$(1).txt; exit $$status
endef

.PHONY: compare-views compare-views-all
compare-views: $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(VIEW_DIR)/cpa_engine.$(corner).spef)
	@status=0; \
	( $(call compare_corner,ss_100C_1v60,max) ) || status=1; \
	( $(call compare_corner,ff_n40C_1v95,min) ) || status=1; \
	exit $$status

compare-views-all:
	@status=0; for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision compare-views || status=1; done; exit $$status

# ABSTRACTS OF BOTH REVISIONS
$(VIEW_DIR)/lef_compare.txt: $(VIEW_DIR)/cpa_engine.lef $(LEF_REFERENCE) scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py $(LEF_REFERENCE) $< > $@.new; status=$$?; cat $@.new; \
	  test $$status -eq 0 && mv $@.new $@

.PHONY: compare-lef compare-slacks
COMPARED_LEF ?= build/final_rev/views/cpa_engine.lef
compare-lef:
	$(PYTHON) scripts/compare_lef.py $(LEF_REFERENCE) $(COMPARED_LEF)

# The hand-off constraints as they stand are timed again and compared, with nothing rebuilt.
compare-slacks:
	$(foreach pair,$(HANDOFF_PAIRS),$(call handoff_timing,$(pair),$(VIEW_DIR)/cpa_engine.$(pair).sdc,handoff);)
	$(PYTHON) scripts/compare_slacks.py $(SLACK_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS)

# PROJECT CHECKS
# Every check runs, and the target fails at the end if any of them missed.
CHECKS = $(BUILD)/checks
CHECK_NAMES = scan_shift reset_x clocks_ss_100C_1v60 clocks_ff_n40C_1v95 targets bench_added

# $(1) name, $(2) command
define run_check
@mkdir -p $(CHECKS)
@( $(2) ) > $(CHECKS)/$(1).txt 2>&1; echo $$? > $(CHECKS)/$(1).status; \
  grep -E '^(PASS|FAIL|      )' $(CHECKS)/$(1).txt; echo "$(1): exit $$(cat $(CHECKS)/$(1).status)"
endef

# $(1) corner
define clock_check
( CORNER=$(1) LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(abspath $(SRAM_LIB))" CONSTRAINTS_SDC=$(SDC) \
  SPEF=$(VIEW_DIR)/cpa_engine.$(1).spef DATABASE=$(RESULTS)/6_final.odb LAYOUT_THREADS=$(VIEW_THREADS) \
  $(call layout_script,scripts/clock_check.tcl,$(CHECKS)/clocks_$(1).log) ); status=$$?; \
  grep -E '^(PASS|FAIL|      )' $(CHECKS)/clocks_$(1).log; exit $$status
endef

checks: views
	@rm -f $(CHECKS)/*.status $(CHECKS)/summary.txt
	$(call run_check,scan_shift,$(call scan_shift_check,$(VIEW_DIR)/cpa_engine.v,$(CHECKS)/scan_shift))
	$(call run_check,reset_x,$(call reset_x_check,$(VIEW_DIR)/cpa_engine.v,$(CHECKS)/reset_x))
	$(call run_check,clocks_ss_100C_1v60,$(call clock_check,ss_100C_1v60))
	$(call run_check,clocks_ff_n40C_1v95,$(call clock_check,ff_n40C_1v95))
	$(call run_check,targets,$(PYTHON) scripts/targets.py $(BUILD)/final/cpa_engine.def $(VIEW_DIR)/cpa_engine.v \
	  --netlist $(SYNTH_NETLIST) --max-utilization $(MAX_UTILIZATION) $(TARGET_FLAGS) $(SETTINGS_FLAGS))
	$(call run_check,bench_added,$(MAKE) --no-print-directory bench-added)
	@{ echo "Views in $(VIEW_DIR):"; ls -l $(VIEW_DIR) | awk 'NR > 1 && $$9 !~ /\.log$$/ { print "  " $$5 "  " $$9 }'; echo; \
	  for name in $(CHECK_NAMES); do \
	    echo "$$name: exit $$(cat $(CHECKS)/$$name.status)"; \
	    grep -E '^(PASS|FAIL|      )' $(CHECKS)/$$name.txt | sed 's/^/  /'; echo; \
	  done; } > $(CHECKS)/summary.txt
	@! grep -qvx 0 $(foreach name,$(CHECK_NAMES),$(CHECKS)/$(name).status)

# REVISION CALLS
# The outline is fixed from the base at 43% utilization, and the final revision is expected near 47%.
FINAL = REVISION=final

# SIGN-OFF
# The base, final and low-power revisions are laid out side by side, and the ECOs follow on the final
# and low-power ones, beside the 90 MHz grade and the wide derivative. The other revisions' views are compared with the
# base's abstract, so that is written first. Sign-off runs two at a time, the wide derivative's last and alone, and each
# revision's views are then timed against it.
# Every step runs, and the target fails if any of them missed.
SIGNOFF_FLAGS ?=

.PHONY: layout-base layout-final layout-eco layout-lp layout-lp-eco layout-fast checks-base checks-final checks-eco \
        checks-lp checks-lp-eco checks-fast layout-wide checks-wide

signoff:
	$(MAKE) -j 3 layout-base layout-final layout-lp
	$(MAKE) -j 4 layout-eco layout-lp-eco layout-fast layout-wide
	$(MAKE) REVISION=base build/views/cpa_engine.lef
	status=0; \
	$(MAKE) -j 7 -k checks-base checks-final checks-eco checks-lp checks-lp-eco checks-fast checks-wide || status=1; \
	signoff run signoff/cpa_engine.toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_base.log 2>&1 & first=$$!; \
	signoff run signoff/cpa_engine_norm.toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_final.log 2>&1 || status=1; \
	wait $$first || status=1; \
	signoff run signoff/cpa_engine_norm_eco1.toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_eco.log 2>&1 & first=$$!; \
	signoff run signoff/cpa_engine_lp.toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_lp.log 2>&1 || status=1; \
	wait $$first || status=1; \
	signoff run signoff/cpa_engine_lp_eco1.toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_lp_eco.log 2>&1 & first=$$!; \
	signoff run signoff/cpa_engine_fast.toml -j 7 $(SIGNOFF_FLAGS) > build/signoff_fast.log 2>&1 || status=1; \
	wait $$first || status=1; \
	signoff run signoff/cpa_engine_wide.toml -j 14 $(SIGNOFF_FLAGS) > build/signoff_wide.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory compare-views-all > build/compare_views.log 2>&1 || status=1; \
	tail -n 3 build/signoff_base.log build/signoff_final.log build/signoff_eco.log build/signoff_lp.log \
	  build/signoff_lp_eco.log build/signoff_fast.log build/signoff_wide.log; \
	grep -E "^(PASS|FAIL) largest" build/compare_views.log; \
	exit $$status

layout-base:
	$(MAKE) -j 1 REVISION=base gds

layout-final:
	$(MAKE) -j 1 REVISION=final gds

layout-eco:
	$(MAKE) -j 1 REVISION=final_eco synth gds

layout-lp:
	$(MAKE) -j 1 REVISION=final_lp gds

layout-lp-eco:
	$(MAKE) -j 1 REVISION=final_lp_eco synth gds

# The grade's patched bench and cases come first, in a make of their own, because the workload run
# that prices placement reads them.
layout-fast:
	$(MAKE) -j 1 REVISION=fast eco-source
	$(MAKE) -j 1 REVISION=fast gds

# The wide derivative's patched bench and cases come first too.
layout-wide:
	$(MAKE) -j 1 REVISION=wide eco-source
	$(MAKE) -j 1 REVISION=wide gds

checks-base:
	$(MAKE) -j 1 REVISION=base checks

checks-final:
	$(MAKE) -j 1 REVISION=final checks

checks-eco:
	$(MAKE) -j 1 REVISION=final_eco checks

checks-lp:
	$(MAKE) -j 1 REVISION=final_lp checks

checks-lp-eco:
	$(MAKE) -j 1 REVISION=final_lp_eco checks

checks-fast:
	$(MAKE) -j 1 REVISION=fast checks

checks-wide:
	$(MAKE) -j 1 REVISION=wide checks

signoff-revision: gds checks
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)

# RUNS BEYOND SIGN-OFF'S TWELVE
# Sign-off takes at most twelve bench runs, and the base and final benches play one case a run, so the
# cases added for the loop reset and divide defects run here, on the revision's bench, in CI and in
# every revision's checks. The benches that play a second case with +then play them in sign-off too.
ADDED_CASES_BASE = cut_runs loop_reset_take loop_reset_slip loop_reset_idle
ADDED_CASES_FINAL = final/cut_runs final/slips_after_close final/loop_reset_take final/loop_reset_slip \
                    final/loop_reset_idle
ADDED_CASES = $(if $(filter base,$(THIS_REVISION)),$(ADDED_CASES_BASE),$(ADDED_CASES_FINAL))
ADDED_CASE_DIR = $(if $(filter final_eco final_lp_eco fast wide,$(THIS_REVISION)),+cases=$(BUILD)/src/tests/cases/)

.PHONY: bench-added
bench-added: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/added
	@failed=0; for case in $(ADDED_CASES); do \
	  log=$(BENCH_DIR)/added/$$(echo $$case | tr / _).log; \
	  $(BENCH_DIR)/verilator/$(BENCH_TOP) $(ADDED_CASE_DIR) +case=$$case +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && [ $$status = 0 ]; then echo "PASS  bench $$case"; \
	  else echo "FAIL  bench $$case: $${verdict:-no verdict}, exit $$status ($$log)"; failed=1; fi; \
	done; test $$failed = 0

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) -m pytest -q model
	signoff run signoff/cpa_engine.toml --only lock,design,bench,coverage,mutants
	$(MAKE) REVISION=base bench-added
	signoff run signoff/cpa_engine_norm.toml --only lock,design,bench
	$(MAKE) $(FINAL) bench-added
	$(MAKE) place check-floorplan equivalence
	signoff run signoff/cpa_engine.toml --early $(BUILD)/place/cpa_engine.def
	$(MAKE) $(FINAL) synth
	signoff run signoff/cpa_engine_norm.toml --early build/final_rev/synth/cpa_engine.v
	$(MAKE) REVISION=final_eco eco-source
	signoff run signoff/cpa_engine_norm_eco1.toml --only lock,design,bench
	$(MAKE) REVISION=final_eco bench-added
	signoff run signoff/cpa_engine_lp.toml --only lock,design,bench
	$(MAKE) REVISION=final_lp bench-added
	$(MAKE) REVISION=final_lp_eco eco-source
	signoff run signoff/cpa_engine_lp_eco1.toml --only lock,design,bench
	$(MAKE) REVISION=final_lp_eco bench-added
	$(MAKE) REVISION=fast eco-source
	signoff run signoff/cpa_engine_fast.toml --only lock,design,bench
	$(MAKE) REVISION=fast bench-added
	$(MAKE) REVISION=wide eco-source
	signoff run signoff/cpa_engine_wide.toml --only lock,design,bench
	$(MAKE) REVISION=wide bench-added
	$(MAKE) lockstep lockstep-fault lockstep-fast lockstep-fast-fault

# PICTURE
# The routed layout, as the README shows it.
picture: $(BUILD)/flow/layout.png

$(BUILD)/flow/layout.png: $(BUILD)/final/cpa_engine.def $(call stamp,picture,flow/picture.tcl)
	DEF_FILE=$(abspath $<) IMAGE=$(abspath $@) SRAM_LEF=$(abspath $(VIEWS))/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/flow/picture.log 2>&1

# ECO PICTURE
# The spares that the ECO used and the nets that it changed, on the ECO'd layout.
.PHONY: eco-picture
eco-picture: build/final_eco/eco/eco.png

build/final_eco/eco/eco.png: build/final_eco/final/cpa_engine.def flow/eco_picture.tcl
	DEF_FILE=$(abspath $<) IMAGE=$(abspath $@) SPARES_USED=$(abspath build/final_eco/eco/spares_used.csv) \
	  NETS_CHANGED=$(abspath build/final_eco/eco/nets_changed.txt) \
	  SRAM_LEF=$(abspath build/final_eco/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash flow/eco_picture.tcl > build/final_eco/eco/picture.log 2>&1 \
	  || { tail -20 build/final_eco/eco/picture.log; exit 1; }

# RESET TREE REPORT
# Insertion delay and spread of both reset trees, with recovery and removal, at ss and ff.
.PHONY: reset-report
reset-report: $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(BUILD)/reset_tree_$(corner).txt)

$(BUILD)/reset_tree_%.txt: $(BUILD)/final/cpa_engine.def $(VIEW_DIR)/cpa_engine.%.spef scripts/reset_tree_report.tcl
	CORNER=$* LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(abspath $(SRAM_LIB))" SPEF=$(VIEW_DIR)/cpa_engine.$*.spef \
	  DATABASE=$(RESULTS)/6_final.odb CONSTRAINTS_SDC=$(SDC) $(call layout_script,scripts/reset_tree_report.tcl,$@.log)
	grep -A14 "^RESET" $@.log > $@

# Setup and hold at every clock gate's enable in both modes, and the macros' clock arrival against
# their registers in functional mode. They read the routed database and its views as they stand, so
# they have no build steps as prerequisites and are made again on every call.
GATING_REPORTS = $(foreach mode,func shift,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(BUILD)/gating_$(mode)_$(corner).txt))
gating_mode = $(firstword $(subst _, ,$*))
gating_corner = $(patsubst $(gating_mode)_%,%,$*)

.PHONY: gating-report $(GATING_REPORTS)
gating-report: $(GATING_REPORTS)

$(GATING_REPORTS): $(BUILD)/gating_%.txt:
	( MODE=$(gating_mode) CORNER=$(gating_corner) DATABASE=$(RESULTS)/6_final.odb SPEF=$(VIEW_DIR)/cpa_engine.$(gating_corner).spef \
	  NETLIST=$(VIEW_DIR)/cpa_engine.v LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(gating_corner).lib $(abspath $(SRAM_LIB))" \
	  CONSTRAINTS_SDC=constraints/$(gating_mode)$(SDC_SUFFIX).sdc LAYOUT_THREADS=$(VIEW_THREADS) \
	  $(call layout_script,scripts/gating_report.tcl,$@.log) ); status=$$?; \
	  sed -n '/^CLOCK GATES\|^GATING REPORT ERROR/,$$p' $@.log | grep -v '^\[' > $@; \
	  grep "^CLOCK GATES [PF]\|^GATING REPORT ERROR" $@; exit $$status

# SETUP PROFILE
# Every setup end point under PROFILE_SLACK at ss on the routed layout, with the revision's own or
# another functional constraint file, grouped by unit and by start and end register. The 90 MHz
# grade's profile is the low-power ECO's layout at 11.111 ns:
#   make REVISION=final_lp_eco profile PROFILE_SDC=constraints/func_fast.sdc
PROFILE_SDC ?= constraints/func$(SDC_SUFFIX).sdc
PROFILE_SLACK ?= 0.0
PROFILE_OUT = $(BUILD)/profile_$(basename $(notdir $(PROFILE_SDC)))

.PHONY: profile
profile:
	mkdir -p $(PROFILE_OUT)
	( DATABASE=$(RESULTS)/6_final.odb SPEF=$(VIEW_DIR)/cpa_engine.ss_100C_1v60.spef \
	  LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIB))" \
	  CONSTRAINTS_SDC=$(PROFILE_SDC) PROFILE=$(PROFILE_OUT)/profile.tsv PATH_COUNT=100000 \
	  SLACK_MAX=$(PROFILE_SLACK) LAYOUT_THREADS=$(VIEW_THREADS) \
	  $(call layout_script,scripts/path_profile.tcl,$(PROFILE_OUT)/profile.log) )
	$(PYTHON) scripts/path_profile.py $(PROFILE_OUT)/profile.tsv > $(PROFILE_OUT)/profile.txt
	head -n 40 $(PROFILE_OUT)/profile.txt

# OWN CHECKS ON BUILT FILES
# These run the project's checks on files that are already built and have no build steps as
# prerequisites, so that a fault planted in a copy of the build folder is judged without the layout
# being made again. Their output goes to build/own_checks.
OWN_CHECKS = $(BUILD)/own_checks
OWN_PLACED_DEF = $(OWN_CHECKS)/place/cpa_engine.def
OWN_CORNER ?= ss_100C_1v60

.PHONY: own-placed-def own-check-floorplan own-scan-shift own-reset-x own-clock-check own-targets

# The placed DEF is written again only where it is older than the placed database, so that a
# damaged copy stays as it is.
own-placed-def:
	@mkdir -p $(dir $(OWN_PLACED_DEF))
	test $(OWN_PLACED_DEF) -nt $(RESULTS)/3_place.odb || DATABASE=$(RESULTS)/3_place.odb DEF_FILE=$(OWN_PLACED_DEF) \
	  $(call layout_script,flow/write_def.tcl,$(OWN_CHECKS)/place/write_def.log)

own-check-floorplan: own-placed-def
	$(PYTHON) scripts/check_floorplan.py $(OWN_PLACED_DEF) --netlist $(SYNTH_NETLIST) $(SETTINGS_FLAGS) --lef $(CELL_LEF) \
	  --lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef --max-utilization $(MAX_UTILIZATION)

own-scan-shift:
	$(call scan_shift_check,$(VIEW_DIR)/cpa_engine.v,$(OWN_CHECKS)/scan_shift)

own-reset-x:
	$(call reset_x_check,$(VIEW_DIR)/cpa_engine.v,$(OWN_CHECKS)/reset_x)

own-clock-check: CHECKS = $(OWN_CHECKS)
own-clock-check:
	@mkdir -p $(OWN_CHECKS)
	$(call clock_check,$(OWN_CORNER))

# TARGETS_ONLY names targets to judge alone, the others being printed as not judged.
own-targets:
	$(PYTHON) scripts/targets.py $(BUILD)/final/cpa_engine.def $(VIEW_DIR)/cpa_engine.v --netlist $(SYNTH_NETLIST) \
	  --max-utilization $(MAX_UTILIZATION) $(SETTINGS_FLAGS) $(foreach name,$(TARGETS_ONLY),--only $(name))

# PICTURES
# The band of each revision coloured by unit, from its routed layout, for the specification
UNIT_PICTURE = $(PYTHON) scripts/unit_picture.py --lef $(CELL_LEF) --lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
UNIT_PICTURE_STAMP = $(call stamp,unit_picture,scripts/unit_picture.py scripts/check_floorplan.py)

.PHONY: pictures

pictures: doc/images/band_base.png doc/images/band_final.png doc/images/band_lp.png doc/images/layout_lp.png \
          doc/images/band_fast.png doc/images/layout_fast.png doc/images/congestion_fast.png \
          doc/images/band_wide.png doc/images/layout_wide.png doc/images/congestion_wide.png

doc/images/band_base.png: build/final/cpa_engine.def $(UNIT_PICTURE_STAMP)
	$(UNIT_PICTURE) --title "base revision, routed" $< $@

doc/images/band_final.png: build/final_rev/final/cpa_engine.def $(UNIT_PICTURE_STAMP)
	$(UNIT_PICTURE) --title "final revision, routed" $< $@

doc/images/band_lp.png: build/final_lp/final/cpa_engine.def $(UNIT_PICTURE_STAMP)
	$(UNIT_PICTURE) --title "low-power revision, routed" $< $@

doc/images/layout_lp.png: build/final_lp/final/cpa_engine.def
	$(MAKE) --no-print-directory REVISION=final_lp picture
	cp build/final_lp/flow/layout.png $@

doc/images/band_fast.png: build/fast/final/cpa_engine.def $(UNIT_PICTURE_STAMP)
	$(UNIT_PICTURE) --title "90 MHz grade, routed" $< $@

doc/images/layout_fast.png: build/fast/final/cpa_engine.def
	$(MAKE) --no-print-directory REVISION=fast picture
	cp build/fast/flow/layout.png $@

doc/images/congestion_fast.png: build/fast/final/cpa_engine.def
	$(MAKE) --no-print-directory REVISION=fast congestion-picture
	cp build/fast/flow/congestion.png $@

# PIN TABLE
# The wide derivative's pins with their positions, from its routed layout, for the integration notes.
# It lies in doc/tables/, outside the documents that the ECO's patched copy holds.
.PHONY: pin-table
pin-table: doc/tables/pins_wide.rst

doc/tables/pins_wide.rst: build/wide/final/cpa_engine.def scripts/pin_table.py flow/pin_order.csv
	mkdir -p $(@D)
	$(PYTHON) scripts/pin_table.py $< flow/pin_order.csv --output $@ --title "Pins of the wide derivative"

doc/images/band_wide.png: build/wide/final/cpa_engine.def $(UNIT_PICTURE_STAMP)
	$(UNIT_PICTURE) --title "wide derivative, routed" $< $@

doc/images/layout_wide.png: build/wide/final/cpa_engine.def
	$(MAKE) --no-print-directory REVISION=wide picture
	cp build/wide/flow/layout.png $@

doc/images/congestion_wide.png: build/wide/final/cpa_engine.def
	$(MAKE) --no-print-directory REVISION=wide congestion-picture
	cp build/wide/flow/congestion.png $@

# CONGESTION PICTURE
# The global router's overflow after its incremental passes, as markers on the routed layout.
congestion-picture: $(BUILD)/flow/congestion.png

$(BUILD)/flow/congestion.png: $(BUILD)/route/cpa_engine.def $(call stamp,congestion_picture,flow/congestion_picture.tcl)
	DEF_FILE=$(abspath $<) REPORT=$(abspath $(REPORTS))/congestion_post_recover_power.rpt IMAGE=$(abspath $@) \
	  SRAM_LEF=$(abspath $(VIEWS))/sky130_sram_2kbyte_1rw1r_32x512_8.lef PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/congestion_picture.tcl > $(BUILD)/flow/congestion_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/flow/congestion_picture.log; exit 1; }
	grep "Congestion markers" $(BUILD)/flow/congestion_picture.log

# POWER AT OTHER RUNS
# Sign-off's power on bench runs other than the workload, each from a configuration in signoff/power/
# that names the run. The layouts and views must be built first.
POWER_CONFIGS = $(sort $(wildcard signoff/power/*.toml))

.PHONY: power-figures
power-figures:
	@mkdir -p build/power
	@status=0; for config in $(POWER_CONFIGS); do name=$$(basename $$config .toml); \
	  signoff run $$config --only power -j 4 --out build/power/$$name > build/power/$$name.log 2>&1 || status=1; \
	  line=$$($(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    print([i["text"] for i in r["checks"]["power"]["items"] if i["name"] == "total"][0])' \
	    build/power/$$name/report.json 2>/dev/null); \
	  printf '%-32s %s\n' "$$name" "$${line:-no power figure, see build/power/$$name.log}"; \
	  test -n "$$line" || status=1; \
	done; exit $$status

# LOCKSTEP TEST
# The low-power RTL runs beside the final revision's from one random stimulus, and every output port
# is compared before every edge of either clock. Both revisions define the same module names, so each
# is copied with a prefix on its names before the build. Every unknown value reads 0 in the short
# runs. The long runs add seeds on a build in which it reads 1, without the RTL's assertions, because
# in two states those fail at time 0, before the first reset edge has cleared their inputs.
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 1500000
LOCKSTEP_LONG_SEEDS ?= $(shell seq 101 132)
LOCKSTEP_ONES_SEEDS ?= $(shell seq 201 208)
LOCKSTEP_LONG_CYCLES ?= 10000000
LOCKSTEP_THREADS ?= 4
LOCKSTEP_FAULT = tests/faults/lockstep_gate_enable.patch
LOCKSTEP_INPUTS = scripts/lockstep_tb.sv scripts/lockstep_build.py designs/cpa_engine_norm.json designs/cpa_engine_lp.json \
                  $(wildcard rtl/*.sv rtl/lp/*.sv) $(SRAM_MODEL)
LOCKSTEP_RUN = $(PYTHON) scripts/lockstep_run.py --threads $(LOCKSTEP_THREADS)

# $(1) folder, $(2) folder that the low-power revision's file paths start from, $(3) simulator options
define lockstep_build
rm -rf $(1)/final $(1)/lp $(1)/obj
mkdir -p $(1)
$(PYTHON) scripts/lockstep_build.py designs/cpa_engine_norm.json final_ $(1)/final
$(PYTHON) scripts/lockstep_build.py $(2)/designs/cpa_engine_lp.json lp_ $(1)/lp --root $(2)
verilator --binary --timing -Wno-fatal $(3) -j $(LOCKSTEP_THREADS) --top-module lockstep_tb --Mdir $(1)/obj \
  -o ../lockstep_tb $(KIT_MODELS) scripts/lockstep_tb.sv $(SRAM_MODEL) -f $(1)/final/files.f -f $(1)/lp/files.f \
  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

.PHONY: lockstep lockstep-long lockstep-fault

$(LOCKSTEP_DIR)/zeros/lockstep_tb: $(LOCKSTEP_INPUTS)
	$(call lockstep_build,$(LOCKSTEP_DIR)/zeros,.,--x-assign 0 --x-initial 0)

$(LOCKSTEP_DIR)/ones/lockstep_tb: $(LOCKSTEP_INPUTS)
	$(call lockstep_build,$(LOCKSTEP_DIR)/ones,.,--x-assign 1 --x-initial unique --no-assert)

# The fault is planted in a copy of the RTL, which the repository's files never see.
$(LOCKSTEP_DIR)/fault/lockstep_tb: $(LOCKSTEP_INPUTS) $(LOCKSTEP_FAULT)
	rm -rf $(LOCKSTEP_DIR)/fault/source
	mkdir -p $(LOCKSTEP_DIR)/fault/source
	cp -r rtl designs $(LOCKSTEP_DIR)/fault/source/
	patch -p1 -d $(LOCKSTEP_DIR)/fault/source --no-backup-if-mismatch < $(LOCKSTEP_FAULT)
	$(call lockstep_build,$(LOCKSTEP_DIR)/fault,$(LOCKSTEP_DIR)/fault/source,--x-assign 0 --x-initial 0)

lockstep: $(LOCKSTEP_DIR)/zeros/lockstep_tb
	$(LOCKSTEP_RUN) $< $(LOCKSTEP_DIR)/short --seeds $(LOCKSTEP_SEEDS) --cycles $(LOCKSTEP_CYCLES)

lockstep-long: $(LOCKSTEP_DIR)/zeros/lockstep_tb $(LOCKSTEP_DIR)/ones/lockstep_tb
	status=0; \
	$(LOCKSTEP_RUN) $(LOCKSTEP_DIR)/zeros/lockstep_tb $(LOCKSTEP_DIR)/long --seeds $(LOCKSTEP_LONG_SEEDS) \
	  --cycles $(LOCKSTEP_LONG_CYCLES) > $(LOCKSTEP_DIR)/long.txt || status=1; \
	$(LOCKSTEP_RUN) $(LOCKSTEP_DIR)/ones/lockstep_tb $(LOCKSTEP_DIR)/long_ones --seeds $(LOCKSTEP_ONES_SEEDS) \
	  --cycles $(LOCKSTEP_LONG_CYCLES) --plusarg +verilator+rand+reset+1 --label "LOCKSTEP ONES" \
	  > $(LOCKSTEP_DIR)/long_ones.txt || status=1; \
	cat $(LOCKSTEP_DIR)/long.txt $(LOCKSTEP_DIR)/long_ones.txt; exit $$status

# This target passes only if the test fails on the planted fault, with a mismatch in some seed and a
# report from every seed.
lockstep-fault: $(LOCKSTEP_DIR)/fault/lockstep_tb
	$(LOCKSTEP_RUN) $< $(LOCKSTEP_DIR)/fault/runs --seeds $(LOCKSTEP_SEEDS) --cycles $(LOCKSTEP_CYCLES) --expect-mismatch

# The 90 MHz grade's RTL runs against the low-power ECO's patched RTL in the same test, with the
# core clock at 11.111 ns and the host clock between 19 and 21 ns. The probes of the clock gates
# read the ECO's side. The patched copy is made if it is missing and otherwise taken as it is.
LOCKSTEP_FAST_DIR ?= build/lockstep_fast
LOCKSTEP_FAST_SEEDS ?= 1 2 3 4
LOCKSTEP_FAST_CYCLES ?= 1500000
LOCKSTEP_FAST_LONG_SEEDS ?= $(shell seq 301 316)
LOCKSTEP_FAST_ONES_SEEDS ?= $(shell seq 401 404)
LOCKSTEP_FAST_LONG_CYCLES ?= 10000000
LOCKSTEP_FAST_FAULT = tests/faults/lockstep_fast_adder.patch
LOCKSTEP_FAST_REFERENCE = eco/norm_pair/design.json
# A port that the bench leaves open stops the build, because only connected ports are compared.
LOCKSTEP_FAST_PAIR = -DLOCKSTEP_FAST -GCORE_PERIOD=111110 -GHOST_PERIOD_LOW=19000 -GHOST_PERIOD_HIGH=21000 \
                     -Werror-PINMISSING
LOCKSTEP_FAST_INPUTS = scripts/lockstep_tb.sv scripts/lockstep_build.py designs/cpa_engine_fast.json \
                       $(LOCKSTEP_FAST_REFERENCE) eco/norm_pair/change.patch $(wildcard rtl/*.sv rtl/fast/*.sv) $(SRAM_MODEL)

# $(1) folder, $(2) folder that the fast design's file paths start from, $(3) simulator options
define lockstep_fast_build
test -f build/final_lp_eco/src/patched || $(MAKE) --no-print-directory REVISION=final_lp_eco eco-source
rm -rf $(1)/lpeco $(1)/fast $(1)/obj
mkdir -p $(1)
$(PYTHON) scripts/lockstep_build.py $(LOCKSTEP_FAST_REFERENCE) lpeco_ $(1)/lpeco
$(PYTHON) scripts/lockstep_build.py $(2)/designs/cpa_engine_fast.json fast_ $(1)/fast --root $(2)
verilator --binary --timing -Wno-fatal $(LOCKSTEP_FAST_PAIR) $(3) -j $(LOCKSTEP_THREADS) --top-module lockstep_tb \
  --Mdir $(1)/obj -o ../lockstep_tb $(KIT_MODELS) scripts/lockstep_tb.sv $(SRAM_MODEL) -f $(1)/lpeco/files.f \
  -f $(1)/fast/files.f > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

.PHONY: lockstep-fast lockstep-fast-long lockstep-fast-fault

$(LOCKSTEP_FAST_DIR)/zeros/lockstep_tb: $(LOCKSTEP_FAST_INPUTS)
	$(call lockstep_fast_build,$(LOCKSTEP_FAST_DIR)/zeros,.,--x-assign 0 --x-initial 0)

$(LOCKSTEP_FAST_DIR)/ones/lockstep_tb: $(LOCKSTEP_FAST_INPUTS)
	$(call lockstep_fast_build,$(LOCKSTEP_FAST_DIR)/ones,.,--x-assign 1 --x-initial unique --no-assert)

$(LOCKSTEP_FAST_DIR)/fault/lockstep_tb: $(LOCKSTEP_FAST_INPUTS) $(LOCKSTEP_FAST_FAULT)
	rm -rf $(LOCKSTEP_FAST_DIR)/fault/source
	mkdir -p $(LOCKSTEP_FAST_DIR)/fault/source
	cp -r rtl designs $(LOCKSTEP_FAST_DIR)/fault/source/
	patch -p1 -d $(LOCKSTEP_FAST_DIR)/fault/source --no-backup-if-mismatch < $(LOCKSTEP_FAST_FAULT)
	$(call lockstep_fast_build,$(LOCKSTEP_FAST_DIR)/fault,$(LOCKSTEP_FAST_DIR)/fault/source,--x-assign 0 --x-initial 0)

lockstep-fast: $(LOCKSTEP_FAST_DIR)/zeros/lockstep_tb
	$(LOCKSTEP_RUN) $< $(LOCKSTEP_FAST_DIR)/short --seeds $(LOCKSTEP_FAST_SEEDS) --cycles $(LOCKSTEP_FAST_CYCLES) \
	  --label "LOCKSTEP FAST"

lockstep-fast-long: $(LOCKSTEP_FAST_DIR)/zeros/lockstep_tb $(LOCKSTEP_FAST_DIR)/ones/lockstep_tb
	status=0; \
	$(LOCKSTEP_RUN) $(LOCKSTEP_FAST_DIR)/zeros/lockstep_tb $(LOCKSTEP_FAST_DIR)/long --seeds $(LOCKSTEP_FAST_LONG_SEEDS) \
	  --cycles $(LOCKSTEP_FAST_LONG_CYCLES) --label "LOCKSTEP FAST" > $(LOCKSTEP_FAST_DIR)/long.txt || status=1; \
	$(LOCKSTEP_RUN) $(LOCKSTEP_FAST_DIR)/ones/lockstep_tb $(LOCKSTEP_FAST_DIR)/long_ones --seeds $(LOCKSTEP_FAST_ONES_SEEDS) \
	  --cycles $(LOCKSTEP_FAST_LONG_CYCLES) --plusarg +verilator+rand+reset+1 --label "LOCKSTEP FAST ONES" \
	  > $(LOCKSTEP_FAST_DIR)/long_ones.txt || status=1; \
	cat $(LOCKSTEP_FAST_DIR)/long.txt $(LOCKSTEP_FAST_DIR)/long_ones.txt; exit $$status

# Passes only if the test fails on the planted fault in the fast rate loop.
lockstep-fast-fault: $(LOCKSTEP_FAST_DIR)/fault/lockstep_tb
	$(LOCKSTEP_RUN) $< $(LOCKSTEP_FAST_DIR)/fault/runs --seeds $(LOCKSTEP_FAST_SEEDS) --cycles $(LOCKSTEP_FAST_CYCLES) \
	  --expect-mismatch --label "LOCKSTEP FAST"
