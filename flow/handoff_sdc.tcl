set_thread_count $::env(VIEW_THREADS)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# SLACKS
# Worst setup and hold slack of the block, of the paths through an SRAM pin and of each port, with
# the SRAM's part in the path that sets it.
proc sram_pin {path_end} {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            return [get_full_name $pin]
        }
    }
    return -
}

proc slack_line {kind name path_end} {
    if {$path_end eq ""} {
        return [join [list $kind $name none -] \t]
    }
    return [join [list $kind $name [format %.6f [get_property $path_end slack]] [sram_pin $path_end]] \t]
}

set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
    }
}

set slacks [open $::env(SLACKS) w]
foreach {kind side} {setup max hold min} {
    puts $slacks [slack_line $kind block [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]]
    set through_sram [find_timing_paths -path_delay $side -through $sram_pins -sort_by_slack \
        -group_path_count 1]
    puts $slacks [slack_line $kind sram [lindex $through_sram 0]]
}
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    foreach {kind side} {setup max hold min} {
        set path_end [lindex [find_timing_paths -path_delay $side -through [get_ports $port] -sort_by_slack \
            -group_path_count 1] 0]
        puts $slacks [slack_line $kind $port $path_end]
    }
}
close $slacks

if {![info exists ::env(HANDOFF_SDC)]} {
    exit
}

# CLOCK ARRIVALS
# Each variable set from at_mean_arrival names a clock and the register whose arrival stands for the
# mean. Its early and late arrival of the rising edge turn the budgets into plain delays.
proc rising_arrival {clock pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

set source [open $::env(CONSTRAINTS_SDC)]
set lines [split [read $source] \n]
close $source

set budgets {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set words [set $name]
        if {[lindex $words 2] ne "-reference_pin"} {
            error "at_mean_arrival $clock gave no reference register: is the clock propagated?"
        }
        set pin [lindex $words 3]
        lassign [rising_arrival $clock $pin] early late
        dict set budgets $name [dict create clock $clock register [get_full_name $pin] early $early late $late \
            mean [mean_clock_arrival $clock]]
    }
}
if {![dict size $budgets]} {
    error "$::env(CONSTRAINTS_SDC) sets no budget from at_mean_arrival"
}

# HAND-OFF CONSTRAINTS
# Lines are copied as they stand but for the helper, whose calls become numbers, and the guard on
# the built tree, since the hand-off timing is always on the routed block.
set corner $::env(CORNER)
set out {}
set guard 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set budget [dict get $budgets $name]
        lappend out "# $clock at $corner reaches [dict get $budget register]"
        lappend out "# [format %.4f [dict get $budget early]] ns early and [format %.4f [dict get $budget late]] ns late\
            (mean of the registers [format %.4f [dict get $budget mean]] ns)."
        continue
    }
    if {[regexp {^\s*if\s+\{\[info exists ::clock_tree_built\]} $line]} {
        if {[llength $out] && [string match "#*" [lindex $out end]]} {
            set out [lreplace $out end end "# The tree is built, so the clocks are propagated"]
        }
        set guard 1
        continue
    }
    if {$guard} {
        if {[regexp {^\s*\}\s*$} $line]} {
            set guard 0
        } else {
            lappend out [string trim $line]
        }
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.*)$} $line \
            -> indent command name side value rest]} {
        set budget [dict get $budgets $name]
        set latency [dict get $budget [expr {$side eq "max" ? "late" : "early"}]]
        set delay [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        lappend out "$indent$command -clock [dict get $budget clock] -$side [format %.6f $delay] $rest ;#\
            $value $sign [format %.6f $latency]"
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff|\{\*\}\$|^\s*source\s} $line]} {
        error "can't resolve this line of $::env(CONSTRAINTS_SDC): $line"
    }
    lappend out $line
}

# PORT BUDGETS
# The comment that heads the budgets says how the delays were made.
set index [lsearch -exact $out "# PORT BUDGETS"]
if {$index < 0} {
    error "$::env(CONSTRAINTS_SDC) has no PORT BUDGETS section"
}
set out [linsert $out [expr {$index + 1}] \
    "# Budgets count from the clock's mean arrival at the registers. Each delay below is given" \
    "# against the clock at its port: the budget plus the arrival at the register named below" \
    "# for inputs, the budget less it for outputs, late for -max and early for -min."]

set sdc [open $::env(HANDOFF_SDC) w]
puts $sdc "# Written by flow/handoff_sdc.tcl from $::env(CONSTRAINTS_SDC) for $corner on the routed block."
puts $sdc [string trimright [join $out \n]]
close $sdc
