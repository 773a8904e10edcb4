# OUTPUT PORT BUFFERS
# Timing repair can fold an output port's buffer into the logic ahead of it (seen on rd_last), so
# every output driven by anything but a buffer or an inverter gets a buffer back, beside its pin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set restored 0
global_route -start_incremental
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [regexp {__(clk)?(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        set name [regsub -all {[][]} [$bterm getName] _]port
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 12.0}]] \
            -buffer_name $name -net_name $name
        incr restored
    }
}
detailed_placement
global_route -end_incremental
puts "Output port buffers restored: $restored"

# Diodes go in with a 30% margin on the antenna ratio, so that nets near the limit also pass the
# sign-off check.
repair_antennas -ratio_margin 30

# SCAN ENABLE SLEW
# Case analysis leaves the scan enable tree untimed, so it is lifted for this one report and the
# constraints are read again after it.
unset_case_analysis [get_ports scan_en]
set worst_slew 0.0
set worst_pin none
set slow_pins 0
foreach pin [get_pins */SCE] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.5} {
        incr slow_pins
    }
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
puts [format "Scan enable slew: worst %.3f ns at %s, %d pins over 0.5 ns" $worst_slew $worst_pin $slow_pins]
if {$slow_pins} {
    utl::warn FLW 953 "$slow_pins scan enable pins are over the 0.5 ns transition limit"
}
