set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met4 runs up the channels and over the band, as in the other revisions; met5 is shared with the
# chip grid, which feeds the block through it, so its straps are the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
set met4_pitch 55.2
set met4_offset 13.8
add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.8 -pitch $met4_pitch -offset $met4_offset
add_pdn_connect -grid core -layers {met1 met4} -ongrid {met3} -min_width_layers {met3}
add_pdn_connect -grid core -layers {met4 met5}

# MET4 IN THE CHANNELS
# The regular straps miss the east channel, whose rows would then have no met4, so a channel without
# a whole pair of straps gets one at its centre.
set edges [list $core_x0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
    }
}
lappend edges $core_x1
set edges [lsort -real -unique $edges]
set pair [expr {1.6 + 1.8 + 1.6}]
foreach {left right} $edges {
    set covered 0
    for {set centre [expr {$core_x0 + $met4_offset}]} {$centre < $right} {set centre [expr {$centre + $met4_pitch}]} {
        if {$centre - 0.8 >= $left + 2.0 && $centre - 0.8 + $pair <= $right - 2.0} {
            set covered 1
        }
    }
    if {!$covered} {
        set offset [expr {($left + $right - $pair) / 2.0 + 0.8 - $core_x0}]
        add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.8 -pitch 100 -offset $offset -number_of_straps 1
        puts [format "Channel %.2f to %.2f: met4 pair at %.2f" $left $right [expr {$core_x0 + $offset}]]
    }
}

# MET5
# Pairs of 20 um straps run across the whole core, over the band, the macros and both gaps. The
# macros' met4 rails lie along their west and east edges, so every strap over a macro meets four of
# them. The chip joins met5 only at the strap ends on the west and east edges, so each strap carries
# its current over up to half the core's width, about 1,550 um.
set met5_width 20.0
set met5_pitch 55.2
set met5_offset 13.8
set straps [expr {int(($core_y1 - $core_y0 - $met5_offset - 2 * $met5_width - 1.8) / $met5_pitch) + 1}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing 1.8 -pitch $met5_pitch \
    -offset [expr {$met5_offset + $met5_width / 2.0}] -number_of_straps $straps

# SRAM CONNECTIONS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
