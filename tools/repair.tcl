# SETUP REPAIR ON FAILING PATHS
# After global routing the router's setup repair sizes every cell together, for slack and area, and
# most of the cells that it changes lie on paths that met (RSZ-9969). With -few_cells it changes only
# the cells of failing paths. The flow's helper is wrapped, so that every later repair of the step
# takes the option.
proc repair_failing_paths_only {} {
    if {[info commands ::repair_timing_every_path] eq ""} {
        rename ::repair_timing_helper ::repair_timing_every_path
        proc ::repair_timing_helper {args} {
            ::repair_timing_every_path {*}$args -few_cells
        }
    }
}

# SLACK FOR AREA
# Timing-driven placement and setup repair give the slack beyond their target for area and power.
proc spend_slack_for_area {} {
    set_opt_config -spend_slack 1
}
