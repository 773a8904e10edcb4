foreach library $::env(LIB_FILES) {
    read_liberty $library
}
if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
read_spef $::env(SPEF)
set side $::env(SIDE)

# PATHS
# The worst paths are found in the first session and written out, and the second session times the
# same paths through the same pins.
proc path_pins {path_end} {
    set pins {}
    foreach point [get_property $path_end points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    return $pins
}

set paths {}
if {[info exists ::env(PATHS_IN)]} {
    set handle [open $::env(PATHS_IN)]
    foreach line [split [string trim [read $handle]] \n] {
        lappend paths [split $line \t]
    }
    close $handle
} else {
    set ends [find_timing_paths -path_delay $side -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
        -sort_by_slack]
    set ends [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    set handle [open $::env(PATHS_OUT) w]
    foreach pair [lrange $ends 0 [expr {$::env(PATH_COUNT) - 1}]] {
        set end [lindex $pair 1]
        set path [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            {*}[lrange [path_pins $end] 1 end-1]]
        puts $handle [join $path \t]
        lappend paths $path
    }
    close $handle
}
if {[llength $paths] == 0} {
    error "no paths to report"
}

# REPORT
set index 0
foreach path $paths {
    set throughs {}
    foreach pin [lrange $path 2 end] {
        lappend throughs -through [get_pins $pin]
    }
    set start [lindex $path 0]
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set end [lindex $path 1]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    puts "PATH $index $start $end"
    report_checks -path_delay $side -from $from {*}$throughs -to $to -format full_clock_expanded \
        -fields {capacitance slew fanout input_pin net} -digits 4
    puts "END PATH $index"
    incr index
}
