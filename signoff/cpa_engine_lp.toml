include = "signoff/cpa_engine_lp.limits.toml"
name = "cpa_engine-final-lp"
design = "designs/cpa_engine_lp.json"

[files]
synth = "build/final_lp/synth/cpa_engine.v"
def = "build/final_lp/final/cpa_engine.def"
gds = "build/final_lp/final/cpa_engine.gds"

# OUTLINE AND PINS
[frozen]
start = "build/final_rev/final/cpa_engine.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power revision takes the final revision's place in the chip, with the same die, core, pin shapes and pin order"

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
# The bench plays one case a run, and sign-off takes twelve runs of it. The runs added for the loop
# reset and divide defects play on the same bench here, so that coverage and mutants count them.
[[extra_bench]]
top = "cpa_engine_tb"
files = ["tb/cpa_engine_tb.sv"]
plusargs = [
    "+case=final/cut_runs",
    "+case=final/slips_after_close",
    "+case=final/loop_reset_take",
    "+case=final/loop_reset_slip",
    "+case=final/loop_reset_idle",
]

# FAULTS
# Each fault damages a copy of the low-power revision's abstract, which must then differ from the base's.
[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/damage_lef.py build/final_lp/views/cpa_engine.lef rd_valid 0.46 0"
command = "make compare-lef COMPARED_LEF=build/final_lp/views/cpa_engine.lef"
says = "FAIL  signal pins"
needs = ["build/views/cpa_engine.lef", "build/final_lp/views/cpa_engine.lef"]

[[fault]]
name = "abstract_strap_moved"
build = "python3 tests/faults/damage_lef.py build/final_lp/views/cpa_engine.lef VSS 0 6.9"
command = "make compare-lef COMPARED_LEF=build/final_lp/views/cpa_engine.lef"
says = "FAIL  supply pins"
needs = ["build/views/cpa_engine.lef", "build/final_lp/views/cpa_engine.lef"]

[[fault]]
patch = "tests/faults/sram_gate_shut.patch"
fails = "bench"

# The group's first spare flop is put back on the free-running clock, which the target check must see.
# The revision's targets miss the band's density (70.0% against the floorplan check's 68%, an open
# item), so the command fails without the fault too; it judges the spare groups alone.
[[fault]]
name = "spare_flop_off_its_gate"
build = "python3 tests/faults/damage_def.py build/final_lp/final/cpa_engine.def spare-clock 0"
command = "make own-targets REVISION=final_lp TARGETS_ONLY=spare_groups"
says = "FAIL  spare_groups"
needs = ["build/final_lp/final/cpa_engine.def", "build/final_lp/views/cpa_engine.v", "build/final_lp/synth/cpa_engine.v"]

[[fault]]
patch = "tests/faults/sram_deselect_missing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_read_deselect_missing.patch"
fails = "bench"
