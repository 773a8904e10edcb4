include $(dir $(DESIGN_CONFIG))config.mk

# DOWNSIZING
# The normalizer fills the room that the base floorplan leaves for it, and with the loop reset and divide
# mends the band came to 69.2% (run 032), over the floorplan check's 68%. After the repairs on global
# routes, the low-power revision's downsizing step gives every cell that keeps 0.5 ns of setup slack
# through it a smaller drive.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post_final.tcl
export DOWNSIZE_SETUP_MARGIN = 0.5
export DOWNSIZE_SLEW_MARGIN = 30
