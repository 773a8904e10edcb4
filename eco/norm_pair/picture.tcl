read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# CHANGED AREA
# The cells that the ECO added and the nets whose pins it changed are highlighted, in a frame round
# the added cells.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc read_names {path} {
    set names {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend names [lindex [split $line] 0]
        }
    }
    close $handle
    return $names
}
set cells [read_names $::env(CELLS_ADDED)]
set nets [read_names $::env(NETS_CHANGED)]
if {![llength $cells]} {
    error "$::env(CELLS_ADDED) lists no cell"
}

set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "Added cell $name is not in the layout"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {30 * $dbu}]
set area [list [expr {max(0, $x0 - $margin) / double($dbu)}] [expr {max(0, $y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "ECO area: $area"

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $cells {
    gui::highlight_inst $name 0
}
foreach name $nets {
    if {[$block findNet $name] ne "NULL"} {
        gui::highlight_net $name 1
    }
}
save_image -width 1600 -area $area $::env(IMAGE)
