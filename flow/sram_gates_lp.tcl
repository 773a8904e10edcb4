set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round(($::env(SRAM_HALO) + 4.0) * $dbu)}]

# SRAM PORT CLOCK GATES
# Each port clock gate goes where the tree script will put the macro's clock driver, in front of the
# pin and just outside the halo. Placement had left them by their enable logic in the band, so the
# tree builder then dragged them to the macros, far from the scan enable tree (0.81 ns of slew at SCE).
# Placed here, the scan enable tree is built to them where they stay.
set gates 0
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
        set gate NULL
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "NULL"} {
            utl::error FLW 990 "Macro clock pin [$inst getName]/$pin has no clock gate"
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
            west  {set x [expr {[$box xMin] - $reach - 12 * $dbu}]}
            east  {set x [expr {[$box xMax] + $reach + 6 * $dbu}]}
            south {set y [expr {[$box yMin] - $reach - 6 * $dbu}]}
            north {set y [expr {[$box yMax] + $reach + 3 * $dbu}]}
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr gates
    }
}
if {$gates != 16} {
    utl::error FLW 991 "Expected 16 SRAM port clock gates, found $gates"
}
puts "SRAM port clock gates: $gates placed by their macros"
