# WORKLOAD POWER
# The step's placement and repairs price the power of the bench's workload run, from the dump of
# the engine's ports, as well as area and timing.
source $::env(POWER_TEST_TOOL_TCL)
price_workload_power $::env(WORKLOAD_VCD) $::env(WORKLOAD_SCOPE)
