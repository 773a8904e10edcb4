set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set reach [expr {round(($::env(SRAM_HALO) + 4.0) * $dbu)}]

# SRAM PIN DRIVERS
# The SRAM Liberty allows 40 ps of slew on address pins, which no net shared between macros meets.
# Each address and control pin gets a buffer of its own, placed just outside the halo in front of
# the pin; it is marked dont_touch so that repair neither removes nor merges it.
set drivers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr[01]\[[0-9]+\]|csb[01]|web0)$} $pin]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 940 "SRAM pin [$inst getName]/$pin is unconnected"
        }
        set source NULL
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set source [[$load getInst] getMaster]
            }
        }
        if {$source ne "NULL" && [$source getName] eq "sky130_fd_sc_hd__conb_1"} {
            continue
        }

        set shape [$iterm getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set distances [list \
            [expr {$x - [$box xMin]}] west \
            [expr {[$box xMax] - $x}] east \
            [expr {$y - [$box yMin]}] south \
            [expr {[$box yMax] - $y}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        switch $edge {
            west  {set x [expr {[$box xMin] - $reach - 3 * $dbu}]}
            east  {set x [expr {[$box xMax] + $reach}]}
            south {set y [expr {[$box yMin] - $reach - 3 * $dbu}]}
            north {set y [expr {[$box yMax] + $reach}]}
        }

        set name [string map {.u_macro {}} [$inst getName]]_[string map {[ _ ] {}} $pin]_driver
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set pin_net [odb::dbNet_create $block "${name}_net"]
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
puts "SRAM drivers: $drivers buffers placed"
