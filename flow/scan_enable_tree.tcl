set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE TREE
# scan_en is held by case analysis in both modes, so repair may leave its load alone. Every net of its
# tree with more than 24 pins is split by place into groups of at most 24, each driven by a buffer
# at the group's centre, level by level.
set ::scan_enable_fanout 24

proc split_by_place {pins} {
    if {[llength $pins] <= $::scan_enable_fanout} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_by_place [lrange $sorted $half end]]]
}

proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc split_net {net} {
    set block [$net getBlock]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set level 0
    while {1} {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend pins [list $iterm $x $y]
        }
        if {[llength $pins] <= $::scan_enable_fanout} {
            return
        }
        set groups [split_by_place $pins]
        set index 0
        foreach group $groups {
            set name "[$net getName]_split_${level}_$index"
            set group_net [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign $pin iterm x y
                $iterm disconnect
                $iterm connect $group_net
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm X] connect $group_net
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr index
        }
        puts "Scan enable tree: net [$net getName] level $level split into $index groups"
        incr level
    }
}

foreach net [tree_nets [[$block findBTerm scan_en] getNet]] {
    split_net $net
}
