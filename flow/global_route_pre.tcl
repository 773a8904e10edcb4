source [file join [file dirname [info script]] padding.tcl]

# Detailed routing slows down where met1 and met2 are crowded; global routing leaves them room.
# Set here and not at the floorplan, because the placer reads the adjustments too and inflates cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.35
set_global_routing_layer_adjustment met4 0.1
