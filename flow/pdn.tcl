set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met4 runs up the channels and over the band; met5 is shared with the chip grid, which feeds the
# block through it, so its straps are the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.8 -pitch 55.2 -offset 13.8
# Each rail's via stack puts its met3 on a met3 track, at minimum width, so that it closes that track
# alone. Centred on the rail it lay between two tracks and closed both, which took half of met3 in
# the columns of the band's strap pairs.
add_pdn_connect -grid core -layers {met1 met4} -ongrid {met3} -min_width_layers {met3}
add_pdn_connect -grid core -layers {met4 met5}

# MET5 OVER THE BAND
set macro_bottoms {}
set macro_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macro_bottoms [expr {[[$inst getBBox] yMin] / double($dbu)}]
        lappend macro_tops [expr {[[$inst getBBox] yMax] / double($dbu)}]
    }
}
set macro_bottoms [lsort -real -unique $macro_bottoms]
set macro_tops [lsort -real -unique $macro_tops]
set band_top [lindex $macro_bottoms 0]
set band_pitch 55.2
set band_straps [expr {int(($band_top - $core_y0 - 20.0) / $band_pitch)}]
# The chip joins met5 only at the strap ends on the west and east edges, so every strap carries its
# current over up to half the core's width. They are 20 um wide, for about 55 squares to the middle.
set band_width 20.0
add_pdn_stripe -grid core -layer met5 -width $band_width -spacing 1.8 -pitch $band_pitch \
    -offset [expr {13.8 + $band_width / 2.0}] -number_of_straps $band_straps

# MET5 OVER THE SRAM RAILS
# Rotated by 90 degrees the SRAM has its met4 rails along the short edges, VSS from 1.36 to 3.10 um
# above the lower edge and VDD from 676.60 to 678.34 um, each with a rail of the other net beside
# it. A 20 um met5 strap covers each of these two rails and runs across the whole core, so the macro
# rows join the channel straps. The VSS strap reaches down into the gap below the row and the VDD
# strap down over the macro, which has no met5.
set rail_width 20.0
set rails [list VSS [expr {2.90 - $rail_width / 2.0}] VDD [expr {678.30 - $rail_width / 2.0}]]
foreach bottom $macro_bottoms {
    foreach {net center} $rails {
        set offset [expr {$bottom + $center - $core_y0}]
        add_pdn_stripe -grid core -layer met5 -width $rail_width -pitch 100 -offset $offset \
            -number_of_straps 1 -nets $net
    }
}

# MET5 IN THE GAPS
# The met4 in the row gap and in the north gap needs met5 of its own net above it. Where it has none,
# pdngen repairs the channel with met5 straps that no script asks for, so these straps are drawn
# here. They keep the centre lines and widths that the repair gave them, so that the chip's met5
# keeps its tracks, but run across the whole core like the others and are fed at both ends.
set lower_top [lindex $macro_tops 0]
set upper_top [lindex $macro_tops end]
set gap_straps [list VDD [expr {$lower_top + 20.3}] 20.0 \
                     VDD [expr {$upper_top + 13.0}] 10.0 \
                     VSS [expr {$upper_top + 26.6}] 10.0]
foreach {net centre width} $gap_straps {
    add_pdn_stripe -grid core -layer met5 -width $width -pitch 100 -offset [expr {$centre - $core_y0}] \
        -number_of_straps 1 -nets $net
}

# SRAM CONNECTIONS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
