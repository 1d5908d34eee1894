# Detailed routing

source flow/common.tcl
open_stage groute
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer

# Rename every net that has an instance's name
# The clock stage names a new buffer's output net after the buffer, and
# Verilator refuses a netlist in which an instance and a net share a name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "renamed $renamed nets that shared an instance's name"

detailed_route -output_drc $build/reports/droute_drc.rpt -drc_report_iter_step 5 -verbose 1

# Report antennas
check_antennas -report_file $build/reports/droute_antennas.txt

# Count the router's remaining violations
set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "detailed routing left $markers violations"

# Keep the routed database before fill
write_db $build/droute_unfilled.odb

# Fill every row
# Only plain fillers are used, because decap cells placed after routing can
# break spacing to the wires. Each threshold flavour has its own row sites,
# so every flavour's fillers are listed.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose

# Report any row area left empty
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "rows %.1f um2, cells and fill %.1f um2" [expr {$row_area / [dbu 1]**2}] [expr {$cell_area / [dbu 1]**2}]]

set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
save_stage droute 1
write_def $build/results/droute.def
