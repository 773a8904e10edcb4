read_db $::env(DATABASE)
set block [ord::get_db_block]

# The scan outputs exist only once the chains are stitched, so the copy that is proved against the
# RTL goes without them.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $::env(NETLIST)
