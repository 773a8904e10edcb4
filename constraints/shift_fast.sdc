# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
# Read again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds scan_mode and both resets high, so the reset bypass is on and no
# register is cleared while the chains move. scan_mode is a static test-mode
# pin, set before the first shift and held through the whole test, so it is
# never timed. scan_en is left free, so that the switch between shift and
# capture is timed at every scan cell and clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports host_rst_n]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SRAM ADDRESS SLEW
# The SRAM Liberty allows 40 ps on its address pins, which no buffer meets at
# the slow corner even beside the pin. Sign-off holds those pins to this limit
# instead, the one the macro gives its other inputs.
set_max_transition 0.5 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set host_outside [at_mean_arrival host_clk]
set core_outside [at_mean_arrival clk]

# SCAN PORTS
# Chains 0 to 7 run on clk and chain 8 on host_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 5.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 5.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$host_outside -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$host_outside -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[8]}]

# SCAN ENABLE
# The tester changes scan_en within 10 ns of the shift clock's edge. Both clocks
# shift in phase, so the port is timed against clk alone, which also reaches the
# host_clk registers of chain 8 with their own clock. A second reference on
# host_clk would put a hold check from the short host tree onto every core
# register, which the tester's in-phase clocks never present.
set_input_delay {*}$core_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# FUNCTIONAL PORTS
# The scan cells check their functional inputs in shift too, and the outputs
# follow the chains, so these ports keep their functional budgets.
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$host_outside -max 8.0 $register_inputs
set_input_delay {*}$host_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$host_outside -max 9.0 $register_outputs
set_output_delay {*}$host_outside -min 0.0 $register_outputs

set sample_inputs [get_ports {tone_a* tone_b* adc_sample0* adc_sample1*}]
set_input_delay {*}$core_outside -max 5.3 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

set_input_delay {*}$core_outside -max 6.0 [get_ports rd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rd_ready]
set readout_outputs [get_ports {rd_data* rd_valid rd_last}]
set_output_delay {*}$core_outside -max 6.0 $readout_outputs
set_output_delay {*}$core_outside -min 0.0 $readout_outputs

# HOST TO CORE
# The register port crossings keep their functional bound and no hold check.
# Their capture cells take scan data while shifting, and the two clock trees
# are not balanced against each other.
set_max_delay 11.111 -ignore_clock_latency -from [get_cells u_reg_port.req_hold*] -to [get_cells u_reg_bank.u_req_sync.meta_q*]
set_false_path -hold -from [get_cells u_reg_port.req_hold*] -to [get_cells u_reg_bank.u_req_sync.meta_q*]
set host_held [get_cells {u_reg_port.addr_hold* u_reg_port.we_hold* u_reg_port.wdata_hold*}]
set_max_delay 11.111 -ignore_clock_latency -from $host_held -to [get_clocks clk]
set_false_path -hold -from $host_held -to [get_clocks clk]

# CORE TO HOST
# The same holds for the acknowledge and the read data.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_reg_bank.ack_level*] -to [get_cells u_reg_port.u_ack_sync.meta_q*]
set_false_path -hold -from [get_cells u_reg_bank.ack_level*] -to [get_cells u_reg_port.u_ack_sync.meta_q*]
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_reg_bank.rdata_hold*] -to [get_clocks host_clk]
set_false_path -hold -from [get_cells u_reg_bank.rdata_hold*] -to [get_clocks host_clk]
