# The low-power revision: the final revision's function, outline and pins,
# held to every limit of the block and to a power budget at the workload.
include = "signoff/cpa_engine.limits.toml"

# POWER AT THE WORKLOAD
# The bench's workload run at the typical corner, 75 MHz. The figure counts
# the specification's 6 mW for each of the eight SRAMs, 48 mW in all.
[[goal]]
figure = "power_mw"
max = 100.0
