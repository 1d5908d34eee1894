# Detailed placement

source flow/common.tcl
open_stage repair
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage detail 1
write_def $build/results/detail.def
