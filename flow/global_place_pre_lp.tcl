source [file join [file dirname [info script]] power_test_lp.tcl]

# RESET INPUT BUFFER
# The reset bypass mux can read rst_n directly, and it is kept as it is below, so port buffering would
# leave rst_n without a buffer. It gets one here, before the mux is kept, where the revision has not
# given it one already.
set port_sinks [lmap iterm [[[ord::get_db_block] findNet rst_n] getITerms] {[$iterm getInst] getName}]
if {[llength $port_sinks] != 1 || ![string match rst_n_port* [lindex $port_sinks 0]]} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net rst_n -buffer_name rst_n_port -net_name rst_n_port
}

# RESET BYPASS MUX
# Power-priced repair rebuilt the bypass mux behind the core reset synchronizer into other gates,
# where the reset tree no longer finds it, so the mux keeps its function and stays dont_touch. It
# takes drive 4 first, because repair can then no longer size it for the tree's roots.
set block [ord::get_db_block]
foreach synchronizer $::env(RESET_TREE_SYNCHRONIZERS) {
    set stage [$block findInst [get_full_name [lindex [get_cells $synchronizer.sync_q*] 0]]]
    foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__mux2i?_[0-9]+$} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A0 A1}} {
            regsub {_[0-9]+$} [[$inst getMaster] getName] {_4} strong
            $inst swapMaster [[ord::get_db] findMaster $strong]
            set_dont_touch [get_cells [$inst getName]]
            puts "Reset bypass mux [$inst getName] kept as [[$inst getMaster] getName]"
        }
    }
}
