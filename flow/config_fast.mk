include $(dir $(DESIGN_CONFIG))config_lp.mk

# FLOORPLAN
# The grade keeps the low-power revision's floorplan: macro rows, row gap, band and supply straps, so
# that its abstract, supply pins included, is the others'. A row gap of 41.4 um (six steps of the pin
# grid) gave the band 13.8 um more, but moved the lower row's two straps and the gap's strap
# (runs 024d to 024f), which the chip's grid joins.

# PLACEMENT
# Placement and setup repair give slack back for area and power.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre_fast.tcl

# CLOCK TREE AND ROUTING
# Hold is repaired to 0.1 ns in place of 0.15 ns, because the delay cells take band area.
export HOLD_SLACK_MARGIN = 0.1

# DOWNSIZING
# At 11.111 ns the repairs size up most of the band, so downsizing takes back every cell that keeps
# 0.2 ns on top of the uncertainty, to hold the band's density.
export DOWNSIZE_SETUP_MARGIN = 0.2
