include $(dir $(DESIGN_CONFIG))config_lp.mk

# FLOORPLAN
# The wide derivative has the die area of every other revision at about 2.5:1, from
# scripts/derive_outline.py --layout wide. Its macros are not rotated, so they lie in two rows of four
# across the core, with the band under them and every pin on the south edge.
export DIE_AREA = 0 0 3117.88 1240.32
export CORE_AREA = 10.12 10.88 3107.76 1229.44
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_wide.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_wide.tcl

# Channels from west to east. The write channels carry both rows' write data and write port
# controls of two macros, and the read channels one or two macros' read port controls and the upper
# row's read data.
export SRAM_CHANNELS = 40.0 110.4 64.44 110.4 40.0
# The row gap takes the lower row's write edges and the upper row's read edges. Each macro's lower
# edge sits on 0.15 um above a multiple of the 0.68 um met3 pitch, so the west and east edge pins
# lie on met3 tracks. The lower row's edge also lies 0.03 um above a line of global routing's
# 6.9 um grid: at 68.98 um its edge cut a grid row 4.2 um up, which kept 13 of 23 horizontal tracks,
# and the read data leaving the macros there overflowed that row and the one under it by one track
# (runs 030c and 030d).
export SRAM_ROW_GAP = 66.26
export SRAM_NORTH_GAP = 40.0

# PLACEMENT
# rst_n takes an input buffer before the reset bypass mux is kept, and the synchronizers' outputs are
# kept unbuffered through timing-driven placement, so that the reset tree finds the mux behind them.
# The band under the inner channels' feet is held below its usual density, for the buses that turn
# into it there.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre_wide.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post_wide.tcl
export WIDE_FOOT_REACH = 90
export WIDE_FOOT_DENSITY = 40

# PINS
# The pins spread over 2 mm of the south edge, beside the band's units, at 20 met2 tracks.
export PIN_SPACING_TRACKS = 20
# Its reset bypass mux came out of synthesis as an inverting mux (mux2i), whose select driver lay
# 545 um away with 0.83 ns of slew at ss (run 029a), so the select fix takes both kinds.
export RESET_SELECT_MUXES = *__mux2*

# DOWNSIZING
# The band has room, so the derivative keeps 0.5 ns of setup slack through a downsized cell.
export DOWNSIZE_SETUP_MARGIN = 0.5
