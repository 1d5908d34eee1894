# Electrical repair

source flow/common.tcl
open_stage stitch
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Give every tied input its own tie cell next to it
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    repair_tie_fanout -separation 0.54 $cell/$port
}

# Buffer every data port
# Both modes hold scan_en constant, and buffering and repair skip a constant
# net, so the case is lifted here to give its 14,000 loads a buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout at the slow corner
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_constraints

# Repair setup at the slow corner with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

estimate_parasitics -placement
save_stage repair 1
