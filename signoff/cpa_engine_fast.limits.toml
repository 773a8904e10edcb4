# The 90 MHz grade: the function of the low-power revision with its NORM_PEAK
# pair ECO, in the same outline, pins and pin order, with the core clock at
# 11.111 ns. The port budgets stay in nanoseconds, as the interface gives them,
# since the neighbours' clock-to-output and wires do not shrink with the clock.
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
period_ns = 11.111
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
# 2154.18 x 1795.20 um, the outline of every other revision
[[goal]]
figure = "die_area_um2"
min = 3867100
max = 3867200

# POWER AT THE WORKLOAD
# The bench's workload run at the typical corner with clk at 11.111 ns. Of the
# low-power revision's 100.0 mW at 75 MHz, 48 mW is the specification's flat
# 6 mW for each SRAM; the other 52 mW, scaled to 90 MHz, is 62.4 mW. So the
# grade may spend no more energy a point than the low-power budget allows.
[[goal]]
figure = "power_mw"
max = 110.0
