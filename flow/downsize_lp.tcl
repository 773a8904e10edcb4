# DOWNSIZING
# A cell gets a smaller drive only where DOWNSIZE_SETUP_MARGIN of setup slack stays through it, on top
# of the constraints' uncertainty, for what extraction adds to the global routes' estimate. Its nets
# keep DOWNSIZE_SLEW_MARGIN percent of the slew limit and the flow's CAP_MARGIN in hand. With the
# repair's 10% of slew margin, 145 pins came out of extraction over the limit, up to 0.61 ns.
set setup_margin $::env(DOWNSIZE_SETUP_MARGIN)
set slew_share [expr {1.0 - $::env(DOWNSIZE_SLEW_MARGIN) / 100.0}]
set cap_share [expr {1.0 - ([info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0) / 100.0}]
set block [ord::get_db_block]
set started [clock seconds]

proc downsize_worst_slacks {min_max} {
    set slacks {}
    foreach scene [sta::corners] {
        lappend slacks [format "%s %.3f" [$scene name] [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}]]
    }
    return [join $slacks ", "]
}

# The worst slew and capacitance of a net, each as a share of its limit.
proc downsize_net_loads {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net [get_full_name $net] -format end -digits 5
    set report [sta::redirect_string_end]
    set shares {}
    foreach section {{max slew} {max capacitance}} {
        set share 0.0
        set start [string first $section $report]
        if {$start >= 0} {
            set lines [string range $report $start end]
            if {[regexp {\n\S+\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+ \(} $lines -> limit value] && $limit > 0} {
                set share [expr {$value / $limit}]
            }
        }
        lappend shares $share
    }
    return $shares
}

# The checks that a smaller cell must pass, as pins with the least slack that each may keep and
# nets with the greatest share of their slew and capacitance limits. A slower edge at a load's input
# also slows that load's output for every path through it, so the loads' outputs are held too.
proc downsize_limits {outputs setup_margin slew_share cap_share} {
    set pins {}
    set nets {}
    foreach pin $outputs {
        lappend pins $pin $setup_margin
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        lappend nets $net $slew_share $cap_share
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $load]
            if {[get_property $inst is_sequential] || [get_property $inst is_macro]} {
                continue
            }
            foreach next [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                lappend pins $next [expr {min($setup_margin, [get_property $next slack_max])}]
                set next_net [get_nets -quiet -of_objects $next]
                if {$next_net in {"" NULL}} {
                    continue
                }
                set slew [lindex [downsize_net_loads $next_net] 0]
                lappend nets $next_net [expr {max($slew_share, $slew)}] 1e30
            }
        }
    }
    return [list $pins $nets]
}

proc downsize_fits {limits} {
    lassign $limits pins nets
    foreach {pin least} $pins {
        if {[get_property $pin slack_max] < $least} {
            return 0
        }
    }
    foreach {net slew_most cap_most} $nets {
        lassign [downsize_net_loads $net] slew cap
        if {$slew > $slew_most || $cap > $cap_most} {
            return 0
        }
    }
    return 1
}

# FAMILIES
# Sizes of each family, from the slow library, without dont_use cells.
set families [dict create]
foreach lib_cell [get_lib_cells -quiet */sky130_fd_sc_hd__*] {
    set name [get_name $lib_cell]
    if {[get_property $lib_cell dont_use] || ![regexp {^(.+)_([0-9]+)$} $name -> family size]} {
        continue
    }
    if {![dict exists $families $family $size]} {
        dict set families $family $size $name
    }
}

# CANDIDATES
# Clock network cells, flops, latches, clock gates, dont_touch and fixed cells, tie cells, antenna
# diodes and cells on a port's net are left as they are.
set candidates {}
foreach inst [get_cells *] {
    set lib_cell [get_property $inst liberty_cell]
    if {$lib_cell in {"" NULL} || [get_property $inst is_sequential] || [get_property $inst is_clock_gate]
        || [get_property $inst is_macro] || [get_property $inst is_memory]} {
        continue
    }
    set cell [get_name $lib_cell]
    if {![regexp {^(.+)_([0-9]+)$} $cell -> family size] || ![dict exists $families $family]
        || [regexp {__(conb|diode|decap|fill|tap)} $family]} {
        continue
    }
    set smaller {}
    foreach other [lsort -integer [dict keys [dict get $families $family]]] {
        if {$other < $size} {
            lappend smaller [dict get $families $family $other]
        }
    }
    if {$smaller eq {}} {
        continue
    }
    set db_inst [$block findInst [get_full_name $inst]]
    if {[$db_inst isDoNotTouch] || [$db_inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set kept 0
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
            set kept 1
            break
        }
    }
    if {$kept} {
        continue
    }
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin clocks] ne ""} {
            set kept 1
            break
        }
    }
    if {$kept || $outputs eq ""} {
        continue
    }
    foreach pin $outputs {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    # Untimed cells stay as they are, such as the drivers of nets that case analysis holds constant,
    # whose slew the timer does not give and repair does not mend (seen on the reset bypass select).
    if {$slack < $setup_margin || $slack >= 1e20} {
        continue
    }
    lappend candidates [list $slack $inst $cell $outputs $smaller]
}

# PASS
# Cells with the most slack go first, each trying its family's sizes from the smallest up.
set area_before [expr {[rsz::design_area] * 1e12}]
set setup_before [downsize_worst_slacks max]
set tried 0
set changes {}
global_route -start_incremental
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst cell outputs smaller
    set limits [downsize_limits $outputs $setup_margin $slew_share $cap_share]
    if {![downsize_fits $limits]} {
        continue
    }
    incr tried
    set sizes {}
    foreach name $smaller {
        if {[sta::equiv_cells [get_property $inst liberty_cell] [lindex [get_lib_cells */$name] 0]]} {
            lappend sizes $name
        }
    }
    lappend sizes $cell
    for {set index 0} {$index < [llength $sizes] - 1} {incr index} {
        replace_cell $inst [lindex $sizes $index]
        if {[downsize_fits $limits]} {
            lappend changes [list $inst $sizes $index $limits]
            break
        }
        replace_cell $inst $cell
    }
}
global_route -end_incremental
estimate_parasitics -global_routing

# CHECKS ON THE NEW ROUTES
# While the edits are open, the nets of changed cells are estimated without their routes, and long
# detoured nets read lighter than they are. Every cell that then misses its checks goes one size back
# up, until all pass or it has its old size again, so the rounds end.
set downsized [llength $changes]
set restored 0
while {1} {
    set kept {}
    set missed {}
    foreach change $changes {
        if {[downsize_fits [lindex $change 3]]} {
            lappend kept $change
        } else {
            lappend missed $change
        }
    }
    if {$missed eq {}} {
        break
    }
    global_route -start_incremental
    foreach change $missed {
        lassign $change inst sizes index limits
        incr index
        replace_cell $inst [lindex $sizes $index]
        if {$index == [llength $sizes] - 1} {
            incr restored
        } else {
            lappend kept [list $inst $sizes $index $limits]
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    set changes $kept
}

# HOLD AND LEGALITY
# Smaller cells load their drivers less, so some early paths get faster.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set area_after [expr {[rsz::design_area] * 1e12}]
puts [format "Downsizing: %d cells tried, %d downsized, %d of them given back their size on the new routes, area %.0f to %.0f um^2, %d s" \
    $tried $downsized $restored $area_before $area_after [expr {[clock seconds] - $started}]]
puts "Downsizing worst setup slack: before $setup_before, after [downsize_worst_slacks max] ns"
puts "Downsizing worst hold slack after: [downsize_worst_slacks min] ns"
