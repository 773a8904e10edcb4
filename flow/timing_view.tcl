set_thread_count $::env(LAYOUT_THREADS)
set corner $::env(CORNER)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)

# CONSTRAINTS
# The SPEF is read after the constraints, because a load set after it is timed wrongly until the
# SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# PARASITICS
read_spef $::env(SPEF)

# TIMING MODEL
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name cpa_engine_$corner $::env(VIEWS_DIR)/cpa_engine.$corner.lib
