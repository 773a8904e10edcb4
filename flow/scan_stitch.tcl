set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Chains 0 to 7 run on clk and chain 8 on host_clk.
set chain_ports {clk {0 1 2 3 4 5 6 7} host_clk {8}}

proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set source_pin [expr {[string match *lclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set source [$driver findITerm $source_pin]
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getName]"]
        $q connect $net
    }
    return $net
}

proc remove_if_unused {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            return {}
        }
        lappend inputs $net
    }
    odb::dbInst_destroy $inst
    return $inputs
}

# A reset pin counts only where a signal drives it, not a tie cell.
proc has_reset {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
                return 1
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

# SCAN FLOPS BY CLOCK
set flops [dict create clk {} host_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    set falling [regexp {sdf[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]
    dict lappend flops $clock [list $inst $x $y $falling]
}

# CHAINS BY LOCATION
# The flops of a clock are split into vertical strips of equal count, one a chain, and each strip is
# walked in a serpentine of 40 um slices. Falling-edge flops go first in their chain, so that no bit
# passes two flops in one cycle.
set slice [expr {40 * $dbu}]
set chains [dict create]
dict for {clock ports} $chain_ports {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $members]
    set chain_count [llength $ports]
    for {set index 0} {$index < $chain_count} {incr index} {
        set first [expr {$index * $count / $chain_count}]
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        set ordered {}
        foreach member [lrange $members $first $last] {
            lassign $member inst x y falling
            set row [expr {$y / $slice}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $inst [expr {1 - $falling}] $row $key]
        }
        set ordered [lsort -integer -index 3 $ordered]
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]
        dict set chains [lindex $ports $index] [lmap member $ordered {lindex $member 0}]
    }
}

# CHAIN ENDS
# Every chain ends on a rising-edge flop with reset, never on a synchronizer's first stage, so that
# scan_out is known from reset on. The last such flop in chain order moves to the end, which keeps
# the falling-edge flops ahead of all others.
dict for {port chain} $chains {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        set falling [regexp {sdf[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]
        if {[has_reset $inst] && !$falling && ![string match *meta_q* [$inst getName]]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 931 "Scan chain $port has no rising-edge flop with reset outside a synchronizer's first stage"
    }
    dict set chains $port [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

# STITCH
dict for {port chain} $chains {
    if {[llength $chain] == 0} {
        utl::error FLW 932 "Scan chain $port is empty"
    }
    set scan_in [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {$scan_in eq "NULL"} {
        set scan_in [odb::dbNet_create $block "scan_in\[$port\]"]
        [$block findBTerm "scan_in\[$port\]"] connect $scan_in
    }
    set previous $scan_in
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # scan_out is tied low in the RTL: its driver goes, and a buffer from the last flop takes over.
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            foreach net [remove_if_unused $driver] {
                if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    remove_if_unused [[lindex [$net getITerms] 0] getInst]
                }
            }
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Scan: chain %d has %d flops, ends at %s" $port [llength $chain] [[lindex $chain end] getName]]
}
