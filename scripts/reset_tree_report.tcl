set_thread_count 8
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
read_spef $::env(SPEF)
set corner $::env(CORNER)
set block [ord::get_db_block]

proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        if {![regexp {\(host_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising arrival at [get_full_name $pin]: $text"
        }
    }
    return [list $early $late]
}

# RESET PINS
# Every reset pin behind a synchronizer's bypass mux, through the buffers of its tree
proc reset_pins {sync} {
    set block [ord::get_db_block]
    set q [[$block findInst $sync] findITerm Q]
    set pins {}
    # Repair may put hold buffers between the synchronizer and its bypass mux.
    set pending {}
    set before [list [$q getNet]]
    while {[llength $before] && ![llength $pending]} {
        set next {}
        foreach net $before {
            foreach it [$net getITerms] {
                set master [[[$it getInst] getMaster] getName]
                if {[$it isOutputSignal]} {
                    continue
                }
                if {[string match *mux2* $master]} {
                    set out [[$it getInst] findITerm X]
                    if {$out eq "NULL"} { set out [[$it getInst] findITerm Y] }
                    lappend pending [$out getNet]
                } elseif {[regexp {__(clk)?(buf|dlygate[a-z0-9]*)_[0-9]+$} $master]} {
                    lappend next [[[$it getInst] findITerm X] getNet]
                }
            }
        }
        set before $next
    }
    if {![llength $pending]} {
        error "no bypass mux found behind $sync"
    }
    set buffers 0
    set depth 0
    set levels {}
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            foreach it [$net getITerms] {
                if {[$it isOutputSignal]} continue
                set inst [$it getInst]
                set out [$inst findITerm X]
                if {$out eq "NULL"} { set out [$inst findITerm Y] }
                if {[regexp {__(clk)?(buf|bufbuf|inv|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$} [[$inst getMaster] getName]] && $out ne "NULL"} {
                    incr buffers
                    lappend next [$out getNet]
                } elseif {[[$it getMTerm] getName] in {RESET_B SET_B}} {
                    lappend pins [list [$inst getName]/[[$it getMTerm] getName] $depth]
                } else {
                    incr ::other_loads
                }
            }
        }
        set pending $next
        incr depth
    }
    return [list $pins $buffers $depth]
}

set ::other_loads 0
foreach {label sync} {core u_core_reset_sync.sync_q$_DFF_PN0_ host u_host_reset_sync.sync_q$_DFF_PN0_} {
    lassign [reset_pins $sync] pins buffers depth
    set qpin [get_pins "[string map {\$ \\\$} $sync]/Q"]
    lassign [rise_arrival $qpin] q_early q_late
    set early {}
    set late {}
    set depths {}
    set pin_objects {}
    foreach item $pins {
        lassign $item name d
        set pin [get_pins [string map {\$ \\\$ \[ \\\[ \] \\\]} $name]]
        lappend pin_objects $pin
        lassign [rise_arrival $pin] e l
        lappend early [expr {$e - $q_early}]
        lappend late [expr {$l - $q_late}]
        lappend depths $d
    }
    set min_e [tcl::mathfunc::min {*}$early]
    set max_e [tcl::mathfunc::max {*}$early]
    set min_l [tcl::mathfunc::min {*}$late]
    set max_l [tcl::mathfunc::max {*}$late]
    puts [format "RESET %s %s: %d pins, %d buffers, %d..%d cells deep, insertion %.3f..%.3f ns (spread %.3f)" \
        $corner $label [llength $pins] $buffers [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
        [expr {$corner eq "ff_n40C_1v95" ? $min_e : $min_l}] [expr {$corner eq "ff_n40C_1v95" ? $max_e : $max_l}] \
        [expr {$corner eq "ff_n40C_1v95" ? $max_e - $min_e : $max_l - $min_l}]]
    report_checks -path_delay max -to $pin_objects -format end -group_path_count 1
    report_checks -path_delay min -to $pin_objects -format end -group_path_count 1
}
