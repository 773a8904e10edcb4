# Synthesis of one unit for mode strict: as the revision's synthesis, with equal and constant
# registers kept, so that each register of the RTL keeps a partner of its name.
lassign $argv top netlist stages threads period file_list
set libraries [lrange $argv 6 end]

set handle [open $file_list]
set files [split [string trim [read $handle]] "\n"]
close $handle

# LIBRARIES
set_thread_count $threads
foreach library $libraries {
    read_liberty $library
}
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_memory_limit 16384

# RTL
read_rtl -top $top {*}$files

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SYNTHESIS
synthesize -provable -period $period -stages $stages
write_netlist -flat $netlist
