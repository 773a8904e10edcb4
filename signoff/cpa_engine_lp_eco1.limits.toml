# A functional ECO of the low-power revision: held to every limit of the
# low-power revision, its power budget at the workload included.
include = "signoff/cpa_engine_lp.limits.toml"
