include $(dir $(DESIGN_CONFIG))config_lp.mk

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre_fast.tcl

# DOWNSIZING
# At 11.111 ns the repairs size up most of the band, so downsizing takes back every cell that keeps
# 0.25 ns on top of the uncertainty, to hold the band's density.
export DOWNSIZE_SETUP_MARGIN = 0.25
