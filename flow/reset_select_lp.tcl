set block [ord::get_db_block]
set dbu [$block getDefUnits]

# RESET BYPASS SELECT
# The low-power netlist drives each reset bypass mux's select from an inverter of scan_mode that it
# shares with other logic, up to 420 um away. scan_mode is held by case analysis, so repair leaves
# that net alone, and a drive-2 inverter gave 0.87 ns of slew at the select. A driver that far from
# its mux is made the strongest cell of its kind. RESET_SELECT_MUXES names the mux cells that count,
# the plain mux2 unless a layout sets it.
set mux_pattern {*__mux2_*}
if {[info exists ::env(RESET_SELECT_MUXES)]} {
    set mux_pattern $::env(RESET_SELECT_MUXES)
}
foreach synchronizer $::env(RESET_TREE_SYNCHRONIZERS) {
    set stage [$block findInst [get_full_name [lindex [get_cells $synchronizer.sync_q*] 0]]]
    foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
        set mux [$iterm getInst]
        if {![string match $mux_pattern [[$mux getMaster] getName]]} {
            continue
        }
        foreach load [[[$mux findITerm S] getNet] getITerms] {
            if {![$load isOutputSignal]} {
                continue
            }
            set driver [$load getInst]
            lassign [[$mux findITerm S] getAvgXY] found mux_x mux_y
            lassign [$load getAvgXY] found x y
            set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
            if {$distance > 100 && [regexp {^(.*__(inv|buf))_[0-9]+$} [[$driver getMaster] getName] -> kind]} {
                $driver swapMaster [[ord::get_db] findMaster ${kind}_8]
                puts [format "Reset bypass select: %s made %s_8, %.0f um from %s" [$driver getName] $kind \
                    $distance [$mux getName]]
            }
        }
    }
}
