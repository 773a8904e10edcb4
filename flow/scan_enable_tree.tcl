set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN ENABLE TREE
# The layout is timed in functional mode, in which case analysis holds scan_en, so repair does not
# buffer its nets, and timing repair removes and merges buffers put on them by hand. Sign-off times
# scan_en in shift. The tree is therefore built here, from the
# port to every scan enable pin, and marked dont_touch. Groups are formed by place, and each buffer
# sits on the member nearest its group's centre, so that it lands in a placeable area. Leaf groups
# stay within 200 um and no load lies over 250 um from its driver, which keeps every net near 0.3 ns
# at the slow corner. A revision may give the leaves and branches more loads each.
set ::scan_enable_reach [expr {250 * $dbu}]
set leaf_fanout [expr {[info exists ::env(SCAN_ENABLE_LEAF_FANOUT)] ? $::env(SCAN_ENABLE_LEAF_FANOUT) : 12}]
set branch_fanout [expr {[info exists ::env(SCAN_ENABLE_BRANCH_FANOUT)] ? $::env(SCAN_ENABLE_BRANCH_FANOUT) : 4}]
set ::scan_enable_leaf [list sky130_fd_sc_hd__buf_8 $leaf_fanout [expr {200 * $dbu}]]
set ::scan_enable_branch [list sky130_fd_sc_hd__buf_16 $branch_fanout Inf]
set ::scan_enable_cells {}
set ::scan_enable_nets {}

set ::scan_enable_macros {}
set margin [expr {round(($::env(SRAM_HALO) + 2) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend ::scan_enable_macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

proc split_by_place {pins fanout spread} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || ([llength $pins] <= $fanout && $spread_x + $spread_y <= $spread)} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout $spread] \
                   [split_by_place [lrange $sorted $half end] $fanout $spread]]
}

proc nearest {pins x y} {
    set best {}
    set best_distance -1
    foreach pin $pins {
        set distance [expr {abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $pin
            set best_distance $distance
        }
    }
    return $best
}

proc add_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::scan_enable_cells $name
    lappend ::scan_enable_nets "${name}_net"
    return [list [$buffer findITerm A] $x $y]
}

# A point inside a macro or its halo moves out across the nearest edge.
proc outside_macros {x y} {
    foreach box $::scan_enable_macros {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [expr {$x - $left}] [list $left $y] [expr {$right - $x}] [list $right $y] \
                           [expr {$y - $bottom}] [list $x $bottom] [expr {$top - $y}] [list $x $top]]
            return [lindex [lsort -integer -stride 2 -index 0 $moves] 1]
        }
    }
    return [list $x $y]
}

# Loads beyond the reach of a buffer get repeaters, cluster by cluster from the farthest load, each
# a reach nearer to its cluster.
proc add_repeaters {buffer depth} {
    set net [[$buffer findITerm X] getNet]
    lassign [$buffer getLocation] x y
    set far {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {![$iterm isOutputSignal] && $distance > $::scan_enable_reach} {
            lappend far [list $iterm $load_x $load_y $distance]
        }
    }
    if {[llength $far] && $depth >= 16} {
        utl::warn FLW 952 "Scan enable buffer [$buffer getName] keeps [llength $far] loads beyond reach"
        return
    }
    set index 0
    while {[llength $far]} {
        set far [lsort -integer -decreasing -index 3 $far]
        lassign [lindex $far 0] - end_x end_y
        set cluster {}
        set rest {}
        foreach load $far {
            if {abs([lindex $load 1] - $end_x) + abs([lindex $load 2] - $end_y) <= $::scan_enable_reach} {
                lappend cluster $load
            } else {
                lappend rest $load
            }
        }
        set far $rest
        set far_x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / double([llength $cluster])}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / double([llength $cluster])}]
        set distance [expr {abs($far_x - $x) + abs($far_y - $y)}]
        set step [expr {min(1.0, $::scan_enable_reach / max($distance, 1.0))}]
        lassign [outside_macros [expr {round($x + $step * ($far_x - $x))}] [expr {round($y + $step * ($far_y - $y))}]] \
            site_x site_y
        set input [add_buffer [lindex $::scan_enable_branch 0] "[$buffer getName]_repeater$index" $site_x $site_y]
        set repeater_net [[[[lindex $input 0] getInst] findITerm X] getNet]
        foreach load $cluster {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $repeater_net
        }
        [lindex $input 0] connect $net
        add_repeaters [[lindex $input 0] getInst] [expr {$depth + 1}]
        incr index
    }
}

# OLD TREE
# Buffers and inverter pairs that earlier steps put on scan_en are taken out, and their loads
# collected with the polarity that reaches them.
set port_net [[$block findBTerm scan_en] getNet]
set leaves {}
set old_cells {}
set pending [list $port_net 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master -> kind]} {
            lappend old_cells $inst
            set output [$inst findITerm [expr {[string match *inv $kind] ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet] [expr {[string match *inv $kind] ? !$inverted : $inverted}]
            }
        } elseif {$inverted} {
            utl::error FLW 950 "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        } else {
            lassign [$inst getLocation] x y
            lappend leaves [list $iterm $x $y]
        }
    }
}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                $load disconnect
            }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach leaf $leaves {
    [lindex $leaf 0] disconnect
}

# LEVELS
set loads $leaves
set level 0
while {$level == 0 || [llength $loads] > 1} {
    lassign [expr {$level == 0 ? $::scan_enable_leaf : $::scan_enable_branch}] master fanout spread
    set groups [split_by_place $loads $fanout $spread]
    set next {}
    set index 0
    foreach group $groups {
        set centre_x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
        set centre_y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
        lassign [nearest $group $centre_x $centre_y] - x y
        set input [add_buffer $master "scan_enable_${level}_$index" $x $y]
        set net [[[[lindex $input 0] getInst] findITerm X] getNet]
        foreach pin $group {
            [lindex $pin 0] connect $net
        }
        lappend next $input
        incr index
    }
    puts "Scan enable tree: level $level has [llength $groups] buffers of [llength $loads] loads"
    set loads $next
    incr level
}

# PORT
# The port's own driver sees only a buffer beside the pin.
lassign [[$block findBTerm scan_en] getFirstPinLocation] found port_x port_y
if {!$found} {
    utl::error FLW 951 "Port scan_en has no pin shape"
}
lassign [nearest $leaves $port_x $port_y] - x y
set port_buffer [add_buffer [lindex $::scan_enable_branch 0] scan_enable_port $x $y]
[lindex $port_buffer 0] connect $port_net
[lindex [lindex $loads 0] 0] connect [[[[lindex $port_buffer 0] getInst] findITerm X] getNet]

# LONG NETS
foreach name [lsort -dictionary $::scan_enable_cells] {
    add_repeaters [$block findInst $name] 0
}

set_dont_touch [get_cells $::scan_enable_cells]
set_dont_touch [get_nets $::scan_enable_nets]
puts "Scan enable tree: [llength $leaves] pins, [llength $::scan_enable_cells] buffers, [llength $old_cells] earlier cells removed"
