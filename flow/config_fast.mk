include $(dir $(DESIGN_CONFIG))config_lp.mk

# FLOORPLAN
# The grade keeps the low-power revision's floorplan: macro rows, row gap, band and supply straps, so
# that its abstract, supply pins included, is the others'. A row gap of 41.4 um (six steps of the pin
# grid) gave the band 13.8 um more, but moved the lower row's two straps and the gap's strap
# (runs 024d to 024f), which the chip's grid joins.

# PLACEMENT
# Placement and setup repair give slack back for area and power, beyond a setup margin of 0.25 ns.
# The hand-off views' extraction at ss times the worst paths about 0.17 ns slower than the repairs'
# global-route estimate, and without the margin the views showed -0.089 ns (run 024g).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre_fast.tcl
export SETUP_SLACK_MARGIN = 0.25

# CLOCK TREE AND ROUTING
# Hold is repaired to 0.1 ns in place of 0.15 ns, because the delay cells take band area.
export HOLD_SLACK_MARGIN = 0.1

# DOWNSIZING
# At 11.111 ns the repairs size up most of the band, so downsizing takes back every cell that keeps
# 0.3 ns on top of the uncertainty, which leaves the repairs' margin in place.
export DOWNSIZE_SETUP_MARGIN = 0.3
