include $(dir $(DESIGN_CONFIG))config_lp.mk

# FLOORPLAN
# The band is 13.8 um taller than in the other revisions, for the sizes that 11.111 ns takes: the gap
# between the macro rows is six steps of the 6.9 um pin grid in place of eight, and the upper row
# stays where it is. The gap's VDD strap then stands 9.75 um above the lower row, midway between the
# lower row's VDD strap and the upper row's VSS strap, 4.55 um from each.
export SRAM_ROW_GAP = 41.4
export SRAM_GAP_STRAP_OFFSET = 9.75

# PLACEMENT
# Placement and setup repair give slack beyond 0.1 ns back for area and power.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre_fast.tcl
export SETUP_SLACK_MARGIN = 0.1

# CLOCK TREE AND ROUTING
# Hold is repaired to 0.1 ns in place of 0.15 ns, because the delay cells take band area.
export HOLD_SLACK_MARGIN = 0.1

# DOWNSIZING
# At 11.111 ns the repairs size up most of the band, so downsizing takes back every cell that keeps
# 0.2 ns on top of the uncertainty, to hold the band's density.
export DOWNSIZE_SETUP_MARGIN = 0.2
