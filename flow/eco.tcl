# Routed-database ECO

source flow/common.tcl
open_stage droute
set ::clock_tree_built 1
set block [ord::get_db_block]

# Time the shift mode on the extracted wires
# With every domain on the one test clock, shift mode gives hold checks to
# the functional D pins behind crossings and reset pins, which the
# functional mode bounds by maximum delay only. The flow's own repairs run in
# the functional mode, so these paths are mended here.
read_sdc constraints/shift.sdc
read_spef -corner slow $build/results/droute.spef
read_spef -corner fast $build/results/droute.spef
foreach corner {slow fast} {
    puts "shift-mode hold before the ECO, $corner corner"
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}

# Free the rows
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Repair slew, then hold
repair_design
repair_timing -hold -hold_margin 10

# Legalize only the new and resized cells
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Rip up every net of a new, resized or moved cell
# The router keeps the wires that a net already has.
set changed {}
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO changed $cells cells and reroutes [dict size $changed] nets"

global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# Count the router's remaining violations
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
puts "detailed routing left $markers violations"

# Fill every row
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "shift-mode hold after the ECO, $corner corner, routing estimate"
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
save_stage eco
write_def $build/results/eco.def
