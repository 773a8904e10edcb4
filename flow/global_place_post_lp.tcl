source [file join [file dirname [info script]] sram_gates_lp.tcl]
source [file join [file dirname [info script]] global_place_post.tcl]
source [file join [file dirname [info script]] reset_select_lp.tcl]
