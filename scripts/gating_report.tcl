set mode $::env(MODE)
set corner $::env(CORNER)

# INPUTS
set inputs [list database $::env(DATABASE) parasitics $::env(SPEF) netlist $::env(NETLIST) \
    constraints $::env(CONSTRAINTS_SDC)]
foreach library $::env(LIB_FILES) {
    lappend inputs library $library
}
foreach {kind path} $inputs {
    if {![file isfile $path]} {
        puts "GATING REPORT ERROR $mode $corner: $kind $path is missing"
        exit 1
    }
}

set_thread_count $::env(LAYOUT_THREADS)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
read_spef $::env(SPEF)

set failures 0

# GATES IN THE NETLIST AND THE DATABASE
# The netlist view is read as text, so that a database without gates cannot pass for a design
# without them.
set file [open $::env(NETLIST)]
set listed [regexp -all {\msky130_fd_sc_hd__sdlclkp_[0-9]+\s} [read $file]]
close $file
set gates [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
    get_full_name $cell
}]]
if {[llength $gates] != $listed} {
    puts "GATING REPORT ERROR $mode $corner: [llength $gates] clock gates in the database, $listed in $::env(NETLIST)"
    exit 1
}

proc group_of {gate} {
    if {[regexp {^spare_g[0-9]+_clock_gate$} $gate]} {
        return spare
    }
    if {[regexp {^u_accumulator\.u_sram_[^.]+\.u_(write|read)_gate\.u_cell$} $gate]} {
        return sram
    }
    return register
}

# The worst slack at the pin for one delay, by kind of path end: the gate's own setup or hold check
# against its CLK (check), or a path bounded by a set_max_delay or set_min_delay exception, which
# keeps the library's setup or hold time (exception). Any other kind is returned as other.
proc gate_checks {gate pin delay} {
    set role [expr {$delay eq "max" ? "setup" : "hold"}]
    set worst {}
    foreach end [find_timing_paths -to [get_pins $gate/$pin] -path_delay $delay -group_path_count 1000 \
                     -endpoint_path_count 1] {
        if {[get_full_name [get_property $end endpoint]] ne "$gate/$pin"} {
            set kind other
        } elseif {[$end is_check] && [$end check_role] eq $role
                  && [get_full_name [get_property $end endpoint_clock_pin]] eq "$gate/CLK"} {
            set kind check
        } elseif {[$end is_path_delay]} {
            set kind exception
        } else {
            set kind other
        }
        set slack [get_property $end slack]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack [get_full_name [get_property $end endpoint_clock]]]
        }
    }
    return $worst
}

# CLOCK GATING CHECKS
# SCE is held low by case analysis in functional mode, so it is timed in shift mode only.
set pins [expr {$mode eq "shift" ? {GATE SCE} : {GATE}}]
set titles {sram "SRAM port gates" register "Register gates" spare "Spare gates"}
foreach group {sram register spare} {
    set count($group) 0
    set timed($group) 0
    set constant($group) 0
    set untimed($group) 0
    set setup_slacks($group) {}
    set hold_slacks($group) {}
}

puts "CLOCK GATES $mode $corner, from scripts/gating_report.tcl on [file tail $::env(DATABASE)] and [file tail $::env(SPEF)]"
puts "Setup and hold are the library checks of the integrated gate's latch, from the pin named to the rising"
puts "edge at the gate's own CLK. Paths bounded by set_max_delay or set_min_delay instead, with the same"
puts "library setup or hold time, are given after them. A constant pin has no check."
foreach group {sram register spare} {
    set members [lmap gate $gates {expr {[group_of $gate] eq $group ? $gate : [continue]}}]
    set count($group) [llength $members]
    puts ""
    puts "[dict get $titles $group] ([llength $members])"
    if {[llength $members]} {
        puts [format "  %-64s %-4s %-9s %9s %9s" gate pin clock "setup ns" "hold ns"]
    }
    foreach gate $members {
        foreach pin $pins {
            set value [sta::pin_sim_logic_value [get_pins $gate/$pin]]
            if {$value in {0 1}} {
                incr constant($group)
                # Only a spare gate is meant to be shut.
                if {$group ne "spare" && $pin eq "GATE"} {
                    incr failures
                    incr untimed($group)
                    puts [format "  %-64s %-4s constant %s, no check, on a working gate" $gate $pin $value]
                } else {
                    puts [format "  %-64s %-4s constant %s, no check" $gate $pin $value]
                }
                continue
            }
            set setup [gate_checks $gate $pin max]
            set hold [gate_checks $gate $pin min]
            if {![dict exists $setup check] || ![dict exists $hold check]
                || [dict exists $setup other] || [dict exists $hold other]} {
                incr failures
                incr untimed($group)
                puts [format "  %-64s %-4s not timed as a gate (setup: %s, hold: %s)" $gate $pin \
                    [expr {[dict size $setup] ? [dict keys $setup] : "no path"}] \
                    [expr {[dict size $hold] ? [dict keys $hold] : "no path"}]]
                continue
            }
            lassign [dict get $setup check] setup_slack clock
            lassign [dict get $hold check] hold_slack
            set slacks [list $setup_slack $hold_slack]
            set note ""
            if {[dict exists $setup exception]} {
                set exception_slack [lindex [dict get $setup exception] 0]
                lappend slacks $exception_slack
                append note [format "  max_delay %.3f" $exception_slack]
                set setup_slack [expr {min($setup_slack, $exception_slack)}]
            }
            if {[dict exists $hold exception]} {
                set exception_slack [lindex [dict get $hold exception] 0]
                lappend slacks $exception_slack
                append note [format "  min_delay %.3f" $exception_slack]
                set hold_slack [expr {min($hold_slack, $exception_slack)}]
            }
            incr timed($group)
            lappend setup_slacks($group) $setup_slack
            lappend hold_slacks($group) $hold_slack
            if {[tcl::mathfunc::min {*}$slacks] < 0} {
                incr failures
                append note "  VIOLATED"
            }
            puts [format "  %-64s %-4s %-9s %9.3f %9.3f%s" $gate $pin $clock {*}[lrange $slacks 0 1] $note]
        }
    }
}

# WORST SLACKS
puts ""
puts "Worst slacks"
puts [format "  %-16s %5s %10s %13s %12s %9s %9s" group gates "timed pins" "constant pins" "untimed pins" \
    "setup ns" "hold ns"]
foreach group {sram register spare} {
    set worst {}
    foreach slacks [list $setup_slacks($group) $hold_slacks($group)] {
        if {[llength $slacks]} {
            lappend worst [format %.3f [tcl::mathfunc::min {*}$slacks]]
        } else {
            lappend worst -
        }
    }
    puts [format "  %-16s %5d %10d %13d %12d %9s %9s" [string tolower [dict get $titles $group]] \
        $count($group) $timed($group) $constant($group) $untimed($group) {*}$worst]
}
puts "CLOCK GATES [expr {$failures ? "FAIL" : "PASS"}] $mode $corner ([llength $gates] gates, $failures pins failed)"

# MACRO CLOCK LATENCY
# Each macro clock pin is set against the registers that start paths to its address, data and
# select pins, and the read pin also against the registers that end paths from its read data.
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc register_set {pins clock_pin} {
    set registers {}
    foreach pin $pins {
        set inst [get_full_name [$pin instance]]
        if {[dict exists $clock_pin $inst]} {
            lappend registers $inst
        }
    }
    return [lsort -unique $registers]
}

proc set_line {registers clock_pin at} {
    set times [lmap inst $registers {arrival [dict get $clock_pin $inst]}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%4d %6.3f..%6.3f %6.3f %6.0f" [llength $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] $mean [expr {1000 * ($at - $mean)}]]
}

if {$mode eq "func"} {
    set clock_pin {}
    foreach clock {clk host_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [$pin instance] ref_name] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
                dict set clock_pin [get_full_name [$pin instance]] $pin
            }
        }
    }
    set macro_pins [get_pins {*u_macro/clk0 *u_macro/clk1}]
    if {[llength $macro_pins] != 16} {
        puts "GATING REPORT ERROR $mode $corner: [llength $macro_pins] macro clock pins found, 16 expected"
        exit 1
    }

    puts ""
    puts "MACRO CLOCKS $mode $corner"
    puts "Arrivals are midway between early and late at the rising edge, in ns. The offset is the macro pin's"
    puts "arrival less the mean of the set, in ps."
    puts [format "  %-42s %7s | %-33s | %s" "" "" "feeding registers" "reading registers"]
    puts [format "  %-42s %7s | %4s %14s %6s %6s | %4s %14s %6s %6s" "macro pin" arrival \
        count range mean offset count range mean offset]
    foreach pin [lsort -dictionary [lmap pin $macro_pins {get_full_name $pin}]] {
        set macro [file dirname $pin]
        set at [arrival [get_pins $pin]]
        if {[string match */clk0 $pin]} {
            set inputs [get_pins [list $macro/csb0 $macro/addr0* $macro/din0*]]
        } else {
            set inputs [get_pins [list $macro/csb1 $macro/addr1*]]
        }
        set feeding [register_set [get_fanin -to $inputs -startpoints_only] $clock_pin]
        if {![llength $feeding]} {
            puts "GATING REPORT ERROR $mode $corner: no register feeds the port of $pin"
            exit 1
        }
        set reading_line [format "%4s %14s %6s %6s" - - - -]
        if {[string match */clk1 $pin]} {
            set reading [register_set [get_fanout -from [get_pins $macro/dout1*] -endpoints_only] $clock_pin]
            if {![llength $reading]} {
                puts "GATING REPORT ERROR $mode $corner: no register reads $macro/dout1"
                exit 1
            }
            set reading_line [set_line $reading $clock_pin $at]
        }
        puts [format "  %-42s %7.3f | %s | %s" $pin $at [set_line $feeding $clock_pin $at] $reading_line]
    }
}

if {$failures} {
    exit 1
}
