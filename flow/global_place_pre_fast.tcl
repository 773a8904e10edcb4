# RESET INPUT BUFFER
# The reset bypass mux reads rst_n directly and is kept as it is, so port buffering would leave rst_n
# without a buffer. It gets one here, before the mux is kept.
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net rst_n -buffer_name rst_n_port -net_name rst_n_port

# SLACK FOR AREA
source $::env(REPAIR_TOOL_TCL)
spend_slack_for_area

source [file join [file dirname [info script]] global_place_pre_lp.tcl]
