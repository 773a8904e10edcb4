source [file join [file dirname [info script]] padding.tcl]

# Each layer keeps back the share of its tracks that detailed routing used beyond the global route in
# 95 of 100 gcells of the band (run 007). Set here and not at the floorplan, because the placer reads
# the adjustments too and inflates cells.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2
