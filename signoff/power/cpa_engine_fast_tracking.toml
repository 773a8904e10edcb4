# The 90 MHz grade's power while both loops track: the tracking part of its bench's run 7, as for
# the low-power ECO revision. The figure is recorded beside the workload's, and is no goal. Both cases
# of the run are made with the workload's sliding host clock of 20.008 ns, because sign-off's power
# check measures the host clock over the whole run and refuses one faster than the signed-off 20 ns.
include = "signoff/cpa_engine_fast.toml"

[power]
workload = "+cases=build/fast/src/tests/cases/ +case=final/burst_early +then=final/tracking"
from_ns = "tracking_start_ns"
to_ns = "tracking_end_ns"
