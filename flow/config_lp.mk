include $(dir $(DESIGN_CONFIG))config.mk

# PLACEMENT
# Each SRAM port clock gate is placed by its macro before the scan enable tree is built.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post_lp.tcl

# SPARE CELLS
# Each group's flops sit behind a clock gate held shut.
export SPARE_CLOCK_GATE = sky130_fd_sc_hd__sdlclkp_1
