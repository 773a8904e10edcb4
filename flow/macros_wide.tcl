set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MACROS BY MASTER AND NAME
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    if {![regexp {u_sram_p([01])_([iq])_(lo|hi)\.u_macro$} [$inst getName] -> page part half]} {
        utl::error FLW 910 "SRAM instance [$inst getName] does not follow u_sram_p<page>_<i|q>_<lo|hi>"
    }
    dict set macros $page,$part,$half $inst
}
if {[dict size $macros] != 8} {
    utl::error FLW 911 "Expected 8 SRAMs, found [dict size $macros]"
}

# COLUMNS
# Unrotated, the macro is 683.1 um wide and 416.54 um tall. Both orientations used here put the
# read data (port 1) on the south edge, facing the band or the row gap, and the write data (port 0)
# on the north edge. R180 has the write port's address and controls on the east edge and MX on the
# west edge, so each pair of I (or Q) columns turns its write edges to the channel between them, and
# its read port controls to the outer and middle channels. I takes the two west columns and Q the two
# east ones, page 0 outside and page 1 inside.
set width 683.1
set height 416.54
set site 0.46
set channels $::env(SRAM_CHANNELS)
set columns {
    i,0 {0 R180}
    i,1 {1 MX}
    q,1 {2 R180}
    q,0 {3 MX}
}
set lefts {}
set x $core_x0
foreach column {0 1 2 3} {
    set x [expr {$x + [lindex $channels $column]}]
    lappend lefts [expr {round($x / $site) * $site}]
    set x [expr {$x + $width}]
}

# ROWS
# Each lower edge lies 0.15 um above a multiple of the 0.68 um met3 pitch, where the east and west
# edge pins meet met3 tracks. SRAM_ROW_GAP keeps the lower row on the same grid.
set pitch 0.68
set offset 0.15
set upper_bottom [expr {floor(($core_y1 - $::env(SRAM_NORTH_GAP) - $height - $offset) / $pitch) * $pitch + $offset}]
set lower_bottom [expr {$upper_bottom - $::env(SRAM_ROW_GAP) - $height}]
set rows [dict create hi $upper_bottom lo $lower_bottom]

# PLACEMENT
foreach key [dict keys $macros] {
    lassign [split $key ,] page part half
    lassign [dict get $columns $part,$page] column orient
    set x [lindex $lefts $column]
    set y [dict get $rows $half]
    set inst [dict get $macros $key]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %-5s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# CHANNEL BLOCKAGES
# Soft blockages keep the datapath out of the five channels. Detailed placement may still put the
# SRAM drivers and read and write registers there.
set channel_bottom [expr {round($lower_bottom * $dbu)}]
set edges [list [$core xMin]]
foreach left $lefts {
    lappend edges [expr {round($left * $dbu)}] [expr {round(($left + $width) * $dbu)}]
}
lappend edges [$core xMax]
foreach {left right} $edges {
    set blockage [odb::dbBlockage_create $block $left $channel_bottom $right [$core yMax]]
    $blockage setSoft
}

# GAP BLOCKAGES
# The row gap and the north gap carry the buses to the long edges, so the datapath stays out of them.
set lower_top [expr {round(($lower_bottom + $height) * $dbu)}]
set upper_bottom [expr {round($upper_bottom * $dbu)}]
set upper_top [expr {$upper_bottom + round($height * $dbu)}]
foreach {bottom top} [list $lower_top $upper_bottom $upper_top [$core yMax]] {
    set blockage [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top]
    $blockage setSoft
}
