lassign $argv design_json sdc_file sram_lib out_dir

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set top cpa_engine

# DESIGN FILES
set handle [open $design_json]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
    error "$design_json has no files list"
}
set files [regexp -all -inline {"[^"]+"} $file_list]
set files [lmap name $files {string trim $name \"}]
if {[llength $files] == 0} {
    error "$design_json lists no RTL files"
}
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> include_list]} {
    set includes [lmap name [regexp -all -inline {"[^"]+"} $include_list] {string trim $name \"}]
}

# LIBRARIES
set_thread_count 8
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef [file rootname $sram_lib].lef
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# RTL
set include_args {}
foreach folder $includes {
    lappend include_args -include $folder
}
read_rtl -top $top {*}$include_args {*}$files

# REGISTERS
# Constant and equal registers stay, because the RTL check of sign-off pairs every register by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated in the clock_gate wrapper; an always-enabled one would otherwise be swept.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp_*}]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
# The 90 MHz grade is built at high effort, because a medium build misses 11.111 ns by the estimate.
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_memories > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
