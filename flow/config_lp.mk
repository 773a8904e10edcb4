include $(dir $(DESIGN_CONFIG))config.mk

# WORKLOAD POWER
# Placement, the clock tree and repairs price the power of the bench's workload run from a dump of
# the engine's ports, which the Makefile writes before placement.
export WORKLOAD_VCD = $(PROJECT_BUILD)/activity/workload_ports.vcd
export WORKLOAD_SCOPE = workload_ports_tb/bench/dut
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre_lp.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/power_test_lp.tcl

# PLACEMENT
# Each SRAM port clock gate is placed by its macro before the scan enable tree is built.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post_lp.tcl

# SPARE CELLS
# Each group's flops sit behind a clock gate held shut.
export SPARE_CLOCK_GATE = sky130_fd_sc_hd__sdlclkp_1

# CLOCK TREE AND ROUTING
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre_lp.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre_lp.tcl

# DOWNSIZING
# After the repairs on global routes, cells with setup slack to spare get a smaller drive. The
# margin sits on top of the constraints' 0.4 ns of uncertainty. At 0.5 ns the band came to 68.1%
# with the loop reset and divide mends, over the floorplan check's 68%.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post_lp.tcl
export DOWNSIZE_SETUP_MARGIN = 0.2
export DOWNSIZE_SLEW_MARGIN = 30
