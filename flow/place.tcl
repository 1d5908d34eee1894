# Global placement

source flow/common.tcl
open_stage scan
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Place for wire length; setup repair follows in the repair stage
# Timing-driven placement took an hour on this netlist, for its virtual repair.
global_placement -density $place_density

estimate_parasitics -placement
save_stage place 1
