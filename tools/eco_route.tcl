# ECO ROUTE
# The router cures antennas with metal bridges alone, so that the ECO adds no cell. Rings of wire
# that it leaves on rerouted nets are opened, and the wiring is checked for opens by metal. A ring
# that finish_route cannot open (closed by a pin or by metal that touches) or any other wiring
# fault gets one more try: the wires of the nets that check_wiring names are removed, and those
# nets are routed again on their global routes. What is left then counts as faults.
proc eco_route_once {} {
    detailed_route -bridge_antennas -no_timing -output_drc $::env(ECO_REPORTS)/drc.rpt
    finish_route
    with_output_to_variable listing { set faults [check_wiring -verbose] }
    puts -nonewline $listing
    set names {}
    foreach line [split $listing "\n"] {
        if {[regexp {^\D.*? (\S+) (li1|met[1-5]|mcon|via[1-4]?) \(} $line -> name]} {
            lappend names $name
        }
    }
    return [list $faults [lsort -unique $names]]
}

lassign [eco_route_once] faults names
if {$faults != 0} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO route: $faults wiring faults on [llength $names] nets, $destroyed wires removed and routed again"
    if {$destroyed > 0} {
        lassign [eco_route_once] faults names
    }
}
set ::eco_wiring_faults $faults
