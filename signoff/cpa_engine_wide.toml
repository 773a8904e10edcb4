include = "signoff/cpa_engine_wide.limits.toml"
name = "cpa_engine-wide"
design = "designs/cpa_engine_wide.json"

[files]
synth = "build/wide/synth/cpa_engine.v"
def = "build/wide/final/cpa_engine.def"
gds = "build/wide/final/cpa_engine.gds"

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
sources.VDD = [["met5", 11.12, 56.48], ["met5", 3106.76, 56.48], ["met5", 11.12, 111.68], ["met5", 3106.76, 111.68], ["met5", 11.12, 166.88], ["met5", 3106.76, 166.88], ["met5", 11.12, 222.08], ["met5", 3106.76, 222.08], ["met5", 11.12, 277.28], ["met5", 3106.76, 277.28], ["met5", 11.12, 332.48], ["met5", 3106.76, 332.48], ["met5", 11.12, 387.68], ["met5", 3106.76, 387.68], ["met5", 11.12, 442.88], ["met5", 3106.76, 442.88], ["met5", 11.12, 498.08], ["met5", 3106.76, 498.08], ["met5", 11.12, 553.28], ["met5", 3106.76, 553.28], ["met5", 11.12, 608.48], ["met5", 3106.76, 608.48], ["met5", 11.12, 663.68], ["met5", 3106.76, 663.68], ["met5", 11.12, 718.88], ["met5", 3106.76, 718.88], ["met5", 11.12, 774.08], ["met5", 3106.76, 774.08], ["met5", 11.12, 829.28], ["met5", 3106.76, 829.28], ["met5", 11.12, 884.48], ["met5", 3106.76, 884.48], ["met5", 11.12, 939.68], ["met5", 3106.76, 939.68], ["met5", 11.12, 994.88], ["met5", 3106.76, 994.88], ["met5", 11.12, 1050.08], ["met5", 3106.76, 1050.08], ["met5", 11.12, 1105.28], ["met5", 3106.76, 1105.28], ["met5", 11.12, 1160.48], ["met5", 3106.76, 1160.48], ["met5", 11.12, 1215.68], ["met5", 3106.76, 1215.68]]
sources.VSS = [["met5", 11.12, 34.68], ["met5", 3106.76, 34.68], ["met5", 11.12, 89.88], ["met5", 3106.76, 89.88], ["met5", 11.12, 145.08], ["met5", 3106.76, 145.08], ["met5", 11.12, 200.28], ["met5", 3106.76, 200.28], ["met5", 11.12, 255.48], ["met5", 3106.76, 255.48], ["met5", 11.12, 310.68], ["met5", 3106.76, 310.68], ["met5", 11.12, 365.88], ["met5", 3106.76, 365.88], ["met5", 11.12, 421.08], ["met5", 3106.76, 421.08], ["met5", 11.12, 476.28], ["met5", 3106.76, 476.28], ["met5", 11.12, 531.48], ["met5", 3106.76, 531.48], ["met5", 11.12, 586.68], ["met5", 3106.76, 586.68], ["met5", 11.12, 641.88], ["met5", 3106.76, 641.88], ["met5", 11.12, 697.08], ["met5", 3106.76, 697.08], ["met5", 11.12, 752.28], ["met5", 3106.76, 752.28], ["met5", 11.12, 807.48], ["met5", 3106.76, 807.48], ["met5", 11.12, 862.68], ["met5", 3106.76, 862.68], ["met5", 11.12, 917.88], ["met5", 3106.76, 917.88], ["met5", 11.12, 973.08], ["met5", 3106.76, 973.08], ["met5", 11.12, 1028.28], ["met5", 3106.76, 1028.28], ["met5", 11.12, 1083.48], ["met5", 3106.76, 1083.48], ["met5", 11.12, 1138.68], ["met5", 3106.76, 1138.68], ["met5", 11.12, 1193.88], ["met5", 3106.76, 1193.88]]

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
