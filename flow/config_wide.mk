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
# lie on met3 tracks.
export SRAM_ROW_GAP = 68.98
export SRAM_NORTH_GAP = 40.0

# PINS
# The pins spread over 2 mm of the south edge, beside the band's units, at 20 met2 tracks.
export PIN_SPACING_TRACKS = 20
# Its reset bypass mux came out of synthesis as an inverting mux (mux2i), whose select driver lay
# 545 um away with 0.83 ns of slew at ss (run 029a), so the select fix takes both kinds.
export RESET_SELECT_MUXES = *__mux2*
