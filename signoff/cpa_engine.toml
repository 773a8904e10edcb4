include = "signoff/cpa_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cpa_engine.v"
def = "build/final/cpa_engine.def"
gds = "build/final/cpa_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT ENVIRONMENT
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SCAN PORTS
[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SCAN ENABLE IN SHIFT
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# FUNCTIONAL PORTS IN SHIFT
[[timing.port]]
name = ["adc_*", "tone_*"]
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["rd_ready"]
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["rd_*"]
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# SRAM PINS
[[timing.macro_pin]]
name = ["u_accumulator.u_sram_*.u_macro/addr0", "u_accumulator.u_sram_*.u_macro/addr1"]
reason = "The SRAM Liberty sets 40 ps on the address pins. At the slow corner no buffer meets it even into the bare pin (buf_12 gives 42 ps), and only the largest inverters right at the pin come under it. Each pin has its own driver within about 50 um and is held to the design set_max_transition."

# POWER FEED
# met5 is the kit's top metal, so the chip joins the block's met5 straps only at their ends on the
# west and east edges of the core. The feed points are those ends, as scripts/met5_straps.py
# --sources prints them from the routed DEF.
[power]
sources.VDD = [["met5", 11.12, 56.48], ["met5", 2143.06, 56.48], ["met5", 11.12, 111.68], ["met5", 2143.06, 111.68], ["met5", 11.12, 166.88], ["met5", 2143.06, 166.88], ["met5", 11.12, 222.08], ["met5", 2143.06, 222.08], ["met5", 11.12, 277.28], ["met5", 2143.06, 277.28], ["met5", 11.12, 993.40], ["met5", 2143.06, 993.40], ["met5", 11.12, 1028.50], ["met5", 2143.06, 1028.50], ["met5", 11.12, 1731.70], ["met5", 2143.06, 1731.70], ["met5", 11.12, 1759.50], ["met5", 2143.06, 1759.50]]
sources.VSS = [["met5", 11.12, 34.68], ["met5", 2143.06, 34.68], ["met5", 11.12, 89.88], ["met5", 2143.06, 89.88], ["met5", 11.12, 145.08], ["met5", 2143.06, 145.08], ["met5", 11.12, 200.28], ["met5", 2143.06, 200.28], ["met5", 11.12, 255.48], ["met5", 2143.06, 255.48], ["met5", 11.12, 318.00], ["met5", 2143.06, 318.00], ["met5", 11.12, 1056.30], ["met5", 2143.06, 1056.30], ["met5", 11.12, 1773.10], ["met5", 2143.06, 1773.10]]

# SRAM VIEWS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_hold"]
to = ["u_reg_bank.u_req_sync.meta_q"]
reason = "register request into the core through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_hold", "u_reg_port.we_hold", "u_reg_port.wdata_hold"]
reason = "held from the request until the acknowledge, and read in the core only behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.ack_level"]
to = ["u_reg_port.u_ack_sync.meta_q"]
reason = "acknowledge back to the host through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.rdata_hold"]
reason = "held while the acknowledge is raised, and read in the host only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in its own domain"

[[crossing]]
scheme = "static"
from = ["rst_n", "host_rst_n"]
modes = ["shift"]
reason = "held high by case analysis in shift, where scan_mode routes both resets past their synchronizers"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, so the two low address bits select nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in after the floorplan and the chains are stitched after global placement"

# RUNS BEYOND THE BENCH'S TWELVE
# The bench plays one case a run, and sign-off takes twelve runs of it, the locked cases. The runs
# added for the loop reset defects play on the same bench here, so that coverage and mutants count them.
[[extra_bench]]
top = "cpa_engine_tb"
files = ["tb/cpa_engine_tb.sv"]
plusargs = ["+case=cut_runs", "+case=loop_reset_take", "+case=loop_reset_slip", "+case=loop_reset_idle"]

# FAULTS
# Each fault damages a copy of a built file and runs one of the project's own checks on it.
[[fault]]
name = "floorplan_pin_on_north_edge"
build = "make own-placed-def && python3 tests/faults/damage_def.py build/own_checks/place/cpa_engine.def pin-north rd_valid"
command = "make own-check-floorplan"
says = "FAIL  pins_on_south_edge"
needs = ["build/orfs/results/sky130hd/cpa_engine/base/3_place.odb", "build/synth/cpa_engine.v"]

[[fault]]
name = "floorplan_strap_on_met3"
build = "make own-placed-def && python3 tests/faults/damage_def.py build/own_checks/place/cpa_engine.def strap VDD met3"
command = "make own-check-floorplan"
says = "FAIL  grid_layers"
needs = ["build/orfs/results/sky130hd/cpa_engine/base/3_place.odb", "build/synth/cpa_engine.v"]

[[fault]]
name = "floorplan_macro_moved"
build = "make own-placed-def && python3 tests/faults/damage_def.py build/own_checks/place/cpa_engine.def move u_accumulator.u_sram_p1_q_lo.u_macro 0 5"
command = "make own-check-floorplan"
says = "FAIL  sram_top_edges_on_grid"
needs = ["build/orfs/results/sky130hd/cpa_engine/base/3_place.odb", "build/synth/cpa_engine.v"]

[[fault]]
name = "scan_chain_open"
build = "python3 tests/faults/damage_netlist.py build/views/cpa_engine.v open-chain 2 200"
command = "make own-scan-shift"
says = "not traced to its scan_out"
needs = ["build/views/cpa_engine.v"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/damage_netlist.py build/views/cpa_engine.v cut-scan-enable 2 200"
command = "make own-scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/views/cpa_engine.v"]

[[fault]]
name = "scan_chain_shortened"
build = "python3 tests/faults/damage_netlist.py build/views/cpa_engine.v skip-flop 2 200"
command = "make own-scan-shift"
says = "FAIL  scan flops on chains"
needs = ["build/views/cpa_engine.v"]

[[fault]]
name = "reset_tied_off"
build = "python3 tests/faults/damage_netlist.py build/views/cpa_engine.v tie-reset 'u_drain.buffer_count[0]$_DFF_PP0_'"
command = "make own-reset-x"
says = "FAIL  rd_valid"
needs = ["build/views/cpa_engine.v"]

[[fault]]
name = "late_port_register_clock"
build = "python3 tests/faults/damage_spef.py build/views/cpa_engine.ss_100C_1v60.spef 'u_drain.buffer_count[0]$_DFF_PP0_' CLK 1e6"
command = "make own-clock-check OWN_CORNER=ss_100C_1v60"
says = "FAIL  ss_100C_1v60 clk port registers"
needs = ["build/views/cpa_engine.ss_100C_1v60.spef", "build/orfs/results/sky130hd/cpa_engine/base/6_final.odb"]

[[fault]]
name = "targets_strap_on_met3"
build = "python3 tests/faults/damage_def.py build/final/cpa_engine.def strap VDD met3"
command = "make own-targets"
says = "FAIL  supply_straps"
needs = ["build/final/cpa_engine.def", "build/views/cpa_engine.v", "build/synth/cpa_engine.v"]

[[fault]]
name = "handoff_budget_moved"
build = "python3 tests/faults/damage_sdc.py build/views/cpa_engine.func.ss_100C_1v60.sdc sample_inputs 0.05"
command = "make compare-slacks VIEW_MODES=func VIEW_CORNERS=ss_100C_1v60"
says = "FAIL  hand-off constraints give the project's slacks"
needs = ["build/views/cpa_engine.func.ss_100C_1v60.sdc", "build/views/sdc_slacks/func.ss_100C_1v60.project.tsv", "build/views/cpa_engine.ss_100C_1v60.spef", "build/final/cpa_engine.def", "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]
