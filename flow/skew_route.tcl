# Reroute after the clock pin skew ECO

source flow/common.tcl
source flow/eco_steps.tcl
source flow/route_retry.tcl
open_stage skew_shift
set block [ord::get_db_block]

# Route the nets of every violation again, in a session of its own
# In r13 the shift-mode ECO left 88 shorts between new hold-buffer nets and
# old wires at the die edges, and the router kept them through every pass
# and through two more runs in the same session. Read afresh, with both nets
# of each violation ripped up, they routed clean.
set nets [violation_nets $build/reports/skew_shift_drc.rpt]
puts "the skew_shift stage left violations on [llength $nets] nets"
if {[llength $nets]} {
    puts "[destroy_wires $nets] nets are routed again"
    detailed_route -output_drc $build/reports/skew_route_drc.rpt -verbose 1
}

# Count the router's remaining violations
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "detailed routing left $markers violations"

save_stage skew_route
write_def $build/results/skew_route.def
