set block [ord::get_db_block]

proc reset_tree_split {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                   [reset_tree_split [lrange $sorted $half end] $fanout]]
}

proc reset_tree_buffer {name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_TREE_BUFFER)] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::reset_tree_cells $name
    lappend ::reset_tree_nets ${name}_net
    return $buffer
}

set ::reset_tree_cells {}
set ::reset_tree_nets {}
foreach synchronizer $::env(RESET_TREE_SYNCHRONIZERS) {
    regsub {^u_(.*)_reset_sync$} $synchronizer {\1} domain

    # BYPASS MUX
    # The second stage reaches the registers through the scan bypass mux, whose output is the reset
    # net. Synthesis may put the stage on either data input, with the select inverted, and may use
    # an inverting mux, whose output is the reset inverted.
    set stage [lindex [get_cells -quiet $synchronizer.sync_q*] 0]
    if {$stage eq ""} {
        utl::error FLW 970 "No second stage found in $synchronizer"
    }
    set stage [$block findInst [get_full_name $stage]]
    set mux NULL
    foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__mux2i?_[0-9]+$} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A0 A1}} {
            set mux $inst
        }
    }
    if {$mux eq "NULL"} {
        utl::error FLW 971 "No bypass mux found behind [$stage getName]"
    }
    set mux_inverts [string match *__mux2i_* [[$mux getMaster] getName]]
    set reset_net [[$mux findITerm [expr {$mux_inverts ? "Y" : "X"}]] getNet]

    # EARLIER BUFFERS
    # Buffers and inverter pairs that synthesis and repair put on the reset net are taken out, and
    # their loads collected with the polarity that reaches them. A tree built before is taken out
    # the same way, so its marks are lifted.
    set loads {}
    set inverted_loads {}
    set old_cells {}
    set others 0
    set pending [list $reset_net $mux_inverts]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
                $inst setDoNotTouch 0
                lappend old_cells $inst
                set output [$inst findITerm [expr {[string match *inv $kind] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {[string match *inv $kind] ? !$inverted : $inverted}]
                }
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$inverted && $pin in {RESET_B SET_B}} {
                utl::error FLW 972 "[$inst getName]/$pin takes the $domain reset inverted"
            }
            if {$pin ni {RESET_B SET_B}} {
                incr others
            }
            lassign [$iterm getAvgXY] found x y
            if {$inverted} {
                lappend inverted_loads [list $iterm $x $y]
            } else {
                lappend loads [list $iterm $x $y]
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
    foreach load [concat $loads $inverted_loads] {
        [lindex $load 0] disconnect
    }

    # TREE
    # Loads are split in halves across the longer side of their box until each group fits its level,
    # and each group's buffer is placed at its centroid for detailed placement to legalize.
    set pins [llength $loads]
    set counts {}
    set level 0
    foreach fanout $::env(RESET_TREE_FANOUTS) {
        set groups [reset_tree_split $loads $fanout]
        set next {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            set buffer [reset_tree_buffer reset_${domain}_${level}_$index $x $y]
            set net [[$buffer findITerm X] getNet]
            foreach load $group {
                [lindex $load 0] connect $net
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set sizes [lmap group $groups {llength $group}]
        lappend counts [format "%d of %d to %d" [llength $groups] \
            [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
        set loads $next
        incr level
    }

    # ROOTS
    # Each buffer of the top level has a root of its own beside the mux, so that no net spans both
    # halves of the band.
    lassign [$mux getLocation] x y
    if {$mux_inverts} {
        set polarity [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4] \
            reset_${domain}_polarity]
        set true_net [odb::dbNet_create $block reset_${domain}_polarity_net]
        [$polarity findITerm A] connect $reset_net
        [$polarity findITerm Y] connect $true_net
        $polarity setLocation $x $y
        $polarity setPlacementStatus PLACED
        lappend ::reset_tree_cells reset_${domain}_polarity
        lappend ::reset_tree_nets [$reset_net getName]
        set reset_net $true_net
    }
    set index 0
    set roots {}
    foreach load $loads {
        set root [reset_tree_buffer reset_${domain}_root_$index $x $y]
        [$root findITerm A] connect $reset_net
        [lindex $load 0] connect [[$root findITerm X] getNet]
        lappend roots $root
        incr index
    }
    # INVERTED LOADS
    # Logic that takes the reset inverted, such as a clock gate held open in reset, gets one
    # inverter at its centroid, behind the first root so that the mux keeps its light load. Its net
    # is left to repair, because no register's reset is on it.
    if {[llength $inverted_loads]} {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $inverted_loads {lindex $load 1}]] / double([llength $inverted_loads]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $inverted_loads {lindex $load 2}]] / double([llength $inverted_loads]))}]
        set block [ord::get_db_block]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4] reset_${domain}_inverted]
        set net [odb::dbNet_create $block reset_${domain}_inverted_net]
        [$inverter findITerm A] connect [[[lindex $roots 0] findITerm X] getNet]
        [$inverter findITerm Y] connect $net
        foreach load $inverted_loads {
            [lindex $load 0] connect $net
        }
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
    }

    lappend ::reset_tree_nets [$reset_net getName]
    puts "Reset tree $domain: $pins loads ($others not reset pins); [llength $loads] roots, then by level\
          [join [lreverse $counts] {, }] loads; [llength $old_cells] earlier cells removed"
}

set_dont_touch [get_cells $::reset_tree_cells]
set_dont_touch [get_nets $::reset_tree_nets]
