source [file join [file dirname [info script]] padding.tcl]

# TREE CELLS
# The root is one strong buffer at the clk pin. The tree below it takes its cells from CTS_BUF_LIST.
set_cts_config -root_buf $::env(CTS_ROOT_BUFFER)

# The trunk gets its own rule after the tree is built (cts_post.tcl), so the builder adds none.
set_cts_config -apply_ndr none

# SRAM CLOCK DRIVERS
# Each macro clock pin gets a clock buffer of its own just outside the halo, in front of the pin, so
# that the tree ends on a cell beside the macro. Single leaf wires of up to 160 um into the channels
# had put the macros up to 176 ps away from their own registers after routing. The buffers are
# dont_touch, so that neither the tree nor repair removes or resizes them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set driver_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_DRIVER)]
set reach [expr {round(($::env(SRAM_HALO) + 4.0) * $dbu)}]
set drivers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^clk[01]$} $pin]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 960 "Macro clock pin [$inst getName]/$pin is unconnected"
        }

        set shape [$iterm getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set distances [list \
            [expr {$x - [$box xMin]}] west \
            [expr {[$box xMax] - $x}] east \
            [expr {$y - [$box yMin]}] south \
            [expr {[$box yMax] - $y}] north]
        switch [lindex [lsort -integer -stride 2 -index 0 $distances] 1] {
            west  {set x [expr {[$box xMin] - $reach - 6 * $dbu}]}
            east  {set x [expr {[$box xMax] + $reach}]}
            south {set y [expr {[$box yMin] - $reach - 3 * $dbu}]}
            north {set y [expr {[$box yMax] + $reach}]}
        }

        set name [string map {.u_macro {}} [$inst getName]]_${pin}_driver
        set buffer [odb::dbInst_create $block $driver_master $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        $pin_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells $name]
        incr drivers
    }
}
if {$drivers != 16} {
    utl::error FLW 961 "Expected 16 macro clock pins, found $drivers"
}
detailed_placement
puts "SRAM clock drivers: $drivers buffers placed"
