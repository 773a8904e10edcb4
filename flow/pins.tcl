set order_file [file join [file dirname [info script]] pin_order.csv]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PIN ORDER
set handle [open $order_file]
gets $handle header
set pins {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lappend pins [lindex [split $line ,] 0]
}
close $handle

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set listed [lsort $pins]
if {$ports ne $listed} {
    set missing {}
    foreach port $ports {
        if {$port ni $listed} {
            lappend missing $port
        }
    }
    set unknown {}
    foreach pin $listed {
        if {$pin ni $ports} {
            lappend unknown $pin
        }
    }
    utl::error FLW 901 "Pin order file and netlist differ: missing {$missing}, unknown or repeated {$unknown}"
}

# SOUTH EDGE
# Pins sit on met2 tracks, 16 tracks apart unless PIN_SPACING_TRACKS says otherwise, with clk at the
# middle of the edge so that the clock tree is rooted at the centre of the datapath band.
set track_offset 0.23
set track_pitch 0.46
set spacing 16
if {[info exists ::env(PIN_SPACING_TRACKS)]} {
    set spacing $::env(PIN_SPACING_TRACKS)
}
set die [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_track [expr {int(($die_center - $track_offset) / $track_pitch)}]
set first_track [expr {$clock_track - [lsearch -exact $pins clk] * $spacing}]
if {$first_track * $track_pitch < 20 || ($first_track + ([llength $pins] - 1) * $spacing) * $track_pitch > [$die xMax] / $dbu - 20} {
    utl::error FLW 902 "Pins do not fit on the south edge"
}

set index 0
foreach pin $pins {
    set x [expr {$track_offset + ($first_track + $index * $spacing) * $track_pitch}]
    place_pin -pin_name $pin -layer met2 -location [list $x 0] -pin_size {0.28 1.0} -force_to_die_boundary
    incr index
}
