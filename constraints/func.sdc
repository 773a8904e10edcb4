# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
# Read again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode keeps scan and the reset bypass off, so the raw resets reach
# only their synchronizers and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$host_outside -max 8.0 $register_inputs
set_input_delay {*}$host_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$host_outside -max 9.0 $register_outputs
set_output_delay {*}$host_outside -min 0.0 $register_outputs

# TONES AND SAMPLES
set sample_inputs [get_ports {tone_a* tone_b* adc_sample0* adc_sample1*}]
set_input_delay {*}$core_outside -max 5.3 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# READOUT
set_input_delay {*}$core_outside -max 6.0 [get_ports rd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rd_ready]
set readout_outputs [get_ports {rd_data* rd_valid rd_last}]
set_output_delay {*}$core_outside -max 6.0 $readout_outputs
set_output_delay {*}$core_outside -min 0.0 $readout_outputs

# SCAN PORTS
# Chains 0 to 7 run on clk and chain 8 on host_clk. The scan cells check their
# scan input whatever scan_en holds, so the tester's budget applies here too
# and the shift paths get their hold repair from this mode.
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

# RESETS
# rst_n clears the two stages of u_core_reset_sync at once, and through the
# second stage's output every core register in functional mode. Its release
# is taken only by those two stages, so it is bounded to one core period with
# no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# host_rst_n acts the same way through u_host_reset_sync, within one host period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# HOST TO CORE
# The request enters the core through the synchronizer u_reg_bank.u_req_sync.
# Its path is bounded to one core period, and hold has no meaning across it.
set_max_delay 13.333 -ignore_clock_latency -from [get_cells u_reg_port.req_hold*] -to [get_cells u_reg_bank.u_req_sync.meta_q*]
set_false_path -hold -from [get_cells u_reg_port.req_hold*] -to [get_cells u_reg_bank.u_req_sync.meta_q*]
# Address, write flag and data stay held until the synchronized request has
# been seen, two core clocks after the request, so one core period bounds them.
set host_held [get_cells {u_reg_port.addr_hold* u_reg_port.we_hold* u_reg_port.wdata_hold*}]
set_max_delay 13.333 -ignore_clock_latency -from $host_held -to [get_clocks clk]
set_false_path -hold -from $host_held -to [get_clocks clk]

# CORE TO HOST
# The acknowledge returns through the synchronizer u_reg_port.u_ack_sync,
# bounded to one host period and with no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_reg_bank.ack_level*] -to [get_cells u_reg_port.u_ack_sync.meta_q*]
set_false_path -hold -from [get_cells u_reg_bank.ack_level*] -to [get_cells u_reg_port.u_ack_sync.meta_q*]
# Read data stays held in u_reg_bank.rdata_hold until the synchronized
# acknowledge has been seen, so one host period bounds it.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_reg_bank.rdata_hold*] -to [get_clocks host_clk]
set_false_path -hold -from [get_cells u_reg_bank.rdata_hold*] -to [get_clocks host_clk]
