# The 90 MHz grade's power while both loops track: the tracking part of its bench's run 7, as for
# the low-power ECO revision. The figure is recorded beside the workload's, and is no goal. This run's
# host clock is 72/41 core periods (19.51 ns), which sign-off's power check reports against the
# signed-off 20 ns; the host clock drives only the register port.
include = "signoff/cpa_engine_fast.toml"

[power]
workload = "+cases=build/fast/src/tests/cases/ +case=final/burst_early +then=final/tracking"
from_ns = "tracking_start_ns"
to_ns = "tracking_end_ns"
