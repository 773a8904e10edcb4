# The wide derivative: the function of the low-power revision with its
# NORM_PEAK pair ECO, at 75 MHz, in a lower and wider outline of about 2.7:1,
# long side south, with every pin on the south edge in the same pin order.
# Held to every limit of the low-power revision: its clocks, port budgets,
# IR drop, layers, cells and power at the workload. The outline's area is the
# same as every other revision's, so the included die_area_um2 goal
# (3,867,100 to 3,867,200 um2) binds it too; the aspect ratio and pin
# positions are the specification's, measured by the project's own checks.
include = "signoff/cpa_engine_lp.limits.toml"
