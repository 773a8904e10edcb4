read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# CONGESTION MARKERS
# The router draws no picture, so its last congestion report (one entry for each gcell edge over the
# adjusted capacity) is read back as a marker category and drawn on the layout. No report means no
# overflow, and nets that later repairs renamed are only warned about.
set block [ord::get_db_block]
set report $::env(REPORT)
if {![file exists $report]} {
    set report [file join [file dirname $::env(IMAGE)] congestion_none.rpt]
    close [open $report w]
}
suppress_message ODB 234
set category [odb::dbMarkerCategory_fromTR [$block getChip] congestion $report]
puts "Congestion markers: [$category getMarkerCount]"
gui::select_marker_category $category

# VIEW
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
set dbu [$block getDefUnits]
gui::fit
save_image -width 700 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(IMAGE)
