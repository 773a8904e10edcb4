source [file join [file dirname [info script]] power_test_lp.tcl]
source [file join [file dirname [info script]] cts_pre.tcl]
