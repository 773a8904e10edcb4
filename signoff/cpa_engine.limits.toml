kind = "block"
kit = "sky130hd"
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# SAMPLE AND TONE BUSES
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 5.3]

# READOUT STREAM
[[timing.port]]
name = "rd_ready"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "rd_*"
modes = ["func"]
output_ns = [0.0, 6.0]

# REGISTER PORT
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# THROUGHPUT
[[goal]]
figure = "bench_points_per_kcycle"
min = 1000

# OUTLINE
# 2154.18 x 1795.20 um, fixed at RTL freeze from the base netlist at 43%
[[goal]]
figure = "die_area_um2"
min = 3867100
max = 3867200
