include $(dir $(DESIGN_CONFIG))config_lp.mk

# FLOORPLAN
# The grade keeps the low-power revision's floorplan: macro rows, row gap, band and supply straps, so
# that its abstract, supply pins included, is the others'. A row gap of 41.4 um (six steps of the pin
# grid) gave the band 13.8 um more, but moved the lower row's two straps and the gap's strap
# (runs 024d to 024f), which the chip's grid joins.

# PLACEMENT
# Placement and setup repair give slack back for area and power.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre_fast.tcl

# SCAN ENABLE TREE
# scan_en has 30 ns in shift mode and is constant in the functional mode, so the grade's leaf buffers
# take 24 loads and its branch buffers 8. That halves the tree, which held 2.3% of the band (run 027).
export SCAN_ENABLE_LEAF_FANOUT = 24
export SCAN_ENABLE_BRANCH_FANOUT = 8

# CLOCK TREE AND ROUTING
# The placement's estimate gave the worst paths 0.44 ns more slack than global routing did (run 024h),
# so the repair after the tree aims 0.25 ns over the target. Global routing's estimate was within
# 0.03 ns of sign-off, and the views agree with sign-off (run 026), so the repairs after global
# routing aim 0.05 ns over it, on failing paths alone. Hold is repaired to 0.12 ns in place of
# 0.15 ns, because the delay cells take band area; at 0.1 ns sign-off read 0.021 ns less at ff
# (run 027j).
export SETUP_SLACK_MARGIN = 0.25
export ROUTE_SETUP_SLACK_MARGIN = 0.05
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre_fast.tcl
export HOLD_SLACK_MARGIN = 0.12

# DOWNSIZING
# Downsizing after global routing takes back every cell that keeps 0.1 ns on top of the
# uncertainty, beside the repairs' margin.
export DOWNSIZE_SETUP_MARGIN = 0.1
