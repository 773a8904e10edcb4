source [file join [file dirname [info script]] global_route_post.tcl]
source [file join [file dirname [info script]] downsize_lp.tcl]
