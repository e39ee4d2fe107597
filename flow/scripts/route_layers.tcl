# ROUTING LAYERS
# Signals use M2 to M7. The clock tree keeps to M4 to M7, where the wires
# are wide enough for the M5 estimate that the tree was built with.
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# CAPACITY
# M2 carries the cell pin escapes and the RAM pin rows, so it keeps more
# room for detailed routing than the layers above it.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-M7 0.25
