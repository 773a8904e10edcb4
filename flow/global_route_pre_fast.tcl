source [file join [file dirname [info script]] global_route_pre_lp.tcl]

# SETUP REPAIR
# Global routing's estimate of the worst paths came within 0.03 ns of sign-off, against 0.44 ns for
# the placement's, so the repairs after global routing keep a margin of their own. They change only
# the cells of failing paths.
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_SLACK_MARGIN)
source $::env(REPAIR_TOOL_TCL)
repair_failing_paths_only
