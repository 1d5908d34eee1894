# Routing of the patch

source flow/common.tcl
source eco/eco_route.tcl
open_stage place
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer

lassign [route_nets [read_net_list $build/patch_nets.txt $build/place_nets.txt] route] rerouted markers

set report [open $build/reports/route.txt w]
puts $report "Nets rerouted: $rerouted"
puts $report "Router violations left: $markers"
close $report
puts [read [set file [open $build/reports/route.txt]]][close $file]
if {$markers} {
    error "detailed routing left $markers violations"
}

connect_supplies
write_db $build/route.odb
write_def $build/results/route.def
