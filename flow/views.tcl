set_thread_count $::env(LAYOUT_THREADS)
read_db $::env(DATABASE)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/cpa_engine.lef

# NETLISTS
# The simulation netlist leaves out the cells without logic. The netlist for layout versus schematic
# keeps every cell and its supply pins.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $::env(VIEWS_DIR)/cpa_engine.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/cpa_engine.pg.v
