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
