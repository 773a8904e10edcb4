# The low-power ECO revision's power while both loops track: the tracking part of the ECO bench's
# run 7, with the rate loop closed on nonzero grid gains, C_KI nonzero and mu moving over the
# sustained stream. The figure is recorded beside the workload's, and is no goal.
include = "signoff/cpa_engine_lp_eco1.toml"

[power]
workload = "+cases=build/final_lp_eco/src/tests/cases/ +case=final/burst_early +then=final/tracking"
from_ns = "tracking_start_ns"
to_ns = "tracking_end_ns"
