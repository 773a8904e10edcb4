set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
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
# Rotated by 90 degrees the macro is 416.54 um wide. I takes the two west columns and Q the two east
# ones, page 0 outside and page 1 inside. R90 puts port 0 (writes) on the east edge and R270 on the
# west edge, so the write edges of each pair face the channel between them and the read edges face
# the west, middle and east channels.
set width 416.54
set height 683.1
set channel [expr {($core_x1 - $core_x0 - 4 * $width) / 5.0}]
set site 0.46
set columns {
    i,0 {0 R90}
    i,1 {1 R270}
    q,1 {2 R90}
    q,0 {3 R270}
}

# ROWS
# Each top edge lies 0.8 um above a multiple of 6.9 um, where the router reached every pin. The gap
# between the rows is SRAM_ROW_GAP, a multiple of that grid, and the upper row leaves at least 36 um
# to the core's north edge, for the pins on the short edges. Lower points (lo) go to the lower row.
set grid 6.9
set top_offset 0.8
set north_gap 36.0
set row_gap $::env(SRAM_ROW_GAP)
set upper_top [expr {floor(($core_y1 - $north_gap - $top_offset) / $grid) * $grid + $top_offset}]
set lower_top [expr {$upper_top - $height - $row_gap}]
set rows [dict create hi [expr {$upper_top - $height}] lo [expr {$lower_top - $height}]]

# PLACEMENT
foreach key [dict keys $macros] {
    lassign [split $key ,] page part half
    lassign [dict get $columns $part,$page] column orient
    set x [expr {$core_x0 + $channel + $column * ($width + $channel)}]
    set x [expr {round($x / $site) * $site}]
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
set channel_bottom [expr {round([dict get $rows lo] * $dbu)}]
set edges [list [$core xMin]]
foreach column {0 1 2 3} {
    set left [expr {round(round(($core_x0 + $channel + $column * ($width + $channel)) / $site) * $site * $dbu)}]
    lappend edges $left [expr {$left + round($width * $dbu)}]
}
lappend edges [$core xMax]
foreach {left right} $edges {
    set blockage [odb::dbBlockage_create $block $left $channel_bottom $right [$core yMax]]
    $blockage setSoft
}

# GAP BLOCKAGES
# The row gap and the north gap are the only east-west routes above the band. Without a blockage the
# placer put 260 to 880 cells in each column of them, whose own nets left no tracks for the nets
# that pass.
set lower_row_top [expr {round($lower_top * $dbu)}]
set upper_row_bottom [expr {round([dict get $rows hi] * $dbu)}]
set upper_row_top [expr {round($upper_top * $dbu)}]
foreach {bottom top} [list $lower_row_top $upper_row_bottom $upper_row_top [$core yMax]] {
    set blockage [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top]
    $blockage setSoft
}
