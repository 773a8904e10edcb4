set_thread_count $::env(LAYOUT_THREADS)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
read_spef $::env(SPEF)

# PROFILE
# Each end point under SLACK_MAX with its worst path's start, slack, cell count and cells, for
# scripts/path_profile.py.
set out [open $::env(PROFILE) w]
puts $out "# slack_ns\tstart\tend\tcells\tpath"
set paths [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
           -slack_max $::env(SLACK_MAX) -sort_by_slack]
foreach path_end $paths {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[llength $cells] == 0 || [lindex $cells end] ne $cell} {
            lappend cells $cell
        }
    }
    puts $out [format "%.3f\t%s\t%s\t%d\t%s" $slack $start $end [llength $cells] [join $cells " "]]
}
close $out
puts "PROFILE: [llength $paths] endpoints under $::env(SLACK_MAX) ns written to $::env(PROFILE)"
