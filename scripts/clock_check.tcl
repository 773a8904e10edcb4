set_thread_count $::env(LAYOUT_THREADS)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
read_spef $::env(SPEF)

set corner $::env(CORNER)
set failures 0

# A register passes within 3% of the period or within 500 ps of the mean, whichever is wider, as
# sign-off allows a block with macros.
set limit_pct 3.0
set limit_floor_ns 0.5

# The arrival of a rising clock edge at a pin, midway between early and late, in ns.
proc arrival {pin} {
    set name [get_full_name $pin]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $name"
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {times} {
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set worst 0.0
    foreach time $times {
        set worst [expr {max($worst, abs($time - $mean))}]
    }
    return [list $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst]
}

proc verdict {passed label text} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $label $text]
}

# REGISTER CLOCK PINS
set clock_of {}
set clock_pin {}
foreach clock {clk host_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_full_name [$pin instance]]
        dict set clock_of $inst $clock
        dict set clock_pin $inst $pin
    }
}

# PORT REGISTERS
# Clocks, resets and mode pins start no port path.
set fixed_ports {clk host_clk rst_n host_rst_n scan_mode scan_en}
set port_registers {clk {} host_clk {}}
foreach port [all_inputs] {
    if {[get_full_name $port] in $fixed_ports} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
        set inst [get_full_name [$pin instance]]
        if {[dict exists $clock_of $inst] && ![string match *u_macro $inst]} {
            dict lappend port_registers [dict get $clock_of $inst] $inst
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [get_full_name [$pin instance]]
        if {[dict exists $clock_of $inst] && ![string match *u_macro $inst]} {
            dict lappend port_registers [dict get $clock_of $inst] $inst
        }
    }
}

foreach clock {clk host_clk} {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max($limit_pct / 100.0 * $period, $limit_floor_ns)}]
    set registers [lsort -unique [dict get $port_registers $clock]]
    if {[llength $registers] == 0} {
        verdict 0 "$clock port registers" "none found"
        continue
    }
    set times [lmap inst $registers {arrival [dict get $clock_pin $inst]}]
    lassign [spread $times] count mean low high worst
    verdict [expr {$worst <= $limit}] "$corner $clock port registers" [format \
        "%d registers, insertion %.3f ns mean (%.3f to %.3f), spread %.0f ps, worst %.0f ps from mean, limit %.0f ps" \
        $count $mean $low $high [expr {1000 * ($high - $low)}] [expr {1000 * $worst}] [expr {1000 * $limit}]]
}

# MACROS
# Each macro clock pin is set against the registers that drive its inputs on the same port and, for
# the read port, the registers that capture its read data.
set period [get_property [get_clocks clk] period]
set limit [expr {max($limit_pct / 100.0 * $period, $limit_floor_ns)}]
set group {}
set macro_pins [get_pins {*u_macro/clk0 *u_macro/clk1}]
if {[llength $macro_pins] != 16} {
    verdict 0 "$corner macro clock pins" "[llength $macro_pins] found, 16 expected"
}
set worst_pair 0.0
foreach pin $macro_pins {
    set name [get_full_name $pin]
    set macro [get_full_name [$pin instance]]
    if {[string match */clk0 $name]} {
        set inputs [get_pins [list $macro/csb0 $macro/web0 $macro/addr0* $macro/din0*]]
        set outputs {}
    } else {
        set inputs [get_pins [list $macro/csb1 $macro/addr1*]]
        set outputs [get_pins $macro/dout1*]
    }
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![$start is_top_level_port]} {
            lappend registers [get_full_name [$start instance]]
        }
    }
    if {[llength $outputs]} {
        foreach end [get_fanout -from $outputs -endpoints_only] {
            lappend registers [get_full_name [$end instance]]
        }
    }
    set registers [lsort -unique [lmap inst $registers {
        expr {[dict exists $clock_pin $inst] && ![string match *u_macro $inst] ? $inst : [continue]}
    }]]
    if {[llength $registers] == 0} {
        verdict 0 "$corner $name" "no read or write registers found"
        continue
    }
    set at [arrival $pin]
    set times [lmap inst $registers {arrival [dict get $clock_pin $inst]}]
    lassign [spread $times] count mean low high worst
    set pair [expr {max(abs($at - $low), abs($at - $high))}]
    set worst_pair [expr {max($worst_pair, $pair)}]
    puts [format "      %-48s %.3f ns, %3d registers %.3f to %.3f ns, worst pair %.0f ps" \
        $name $at $count $low $high [expr {1000 * $pair}]]
    dict set group $name $at
    foreach inst $registers time $times {
        dict set group $inst $time
    }
}
if {[dict size $group]} {
    lassign [spread [dict values $group]] count mean low high worst
    verdict [expr {$worst <= $limit}] "$corner macros and their registers" [format \
        "%d macro pins and %d registers, insertion %.3f ns mean (%.3f to %.3f), spread %.0f ps, worst %.0f ps from mean, limit %.0f ps" \
        [llength $macro_pins] [expr {$count - [llength $macro_pins]}] $mean $low $high [expr {1000 * ($high - $low)}] \
        [expr {1000 * $worst}] [expr {1000 * $limit}]]
    verdict [expr {$worst_pair <= $limit}] "$corner macro against own registers" \
        [format "worst pair %.0f ps, limit %.0f ps" [expr {1000 * $worst_pair}] [expr {1000 * $limit}]]
}

# VERDICT
puts "CLOCK CHECK [expr {$failures ? "FAIL" : "PASS"}] $corner ($failures missed)"
if {$failures} {
    exit 1
}
