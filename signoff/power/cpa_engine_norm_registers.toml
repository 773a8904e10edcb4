# The final revision's power on the bench's final/registers run, which moves mu and the loop gains.
include = "signoff/cpa_engine_norm.toml"

[power]
workload = "+case=final/registers"
