# Global routing

source flow/common.tcl
open_stage cts
set ::clock_tree_built 1
read_constraints

# Route signals on M2 to M7 and the clock trunk on M5 to M7
# The clock range binds only the tree's inner nets. Leaf nets, which reach
# the register pins, route on the signal layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

pin_access

# Stop on overflow, keeping the database for a look at the congestion
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $build/reports/groute_congestion.rpt -verbose} message]} {
    write_db $build/groute_failed.odb
    error "global routing did not converge: $message"
}

set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

# Repair slew and capacitance, then setup and hold, on the routed estimate
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_timing.rpt

# Report antennas
# The kit's technology LEF gives no antenna rules and no diode cell, so there
# is nothing to repair.
check_antennas -report_file $build/reports/groute_antennas.txt

estimate_parasitics -global_routing
save_stage groute 1
