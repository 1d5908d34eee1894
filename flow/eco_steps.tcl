# Routed-database ECO steps

# Free the rows and note every cell before the edits
proc eco_begin {} {
    global eco_before
    remove_fillers
    set eco_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set eco_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
}

# Legalize the edits, reroute their nets and fill the rows again
proc eco_finish {name} {
    global eco_before build
    set block [ord::get_db_block]

    # Legalize only the new and resized cells
    set held {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $eco_before $inst_name]} continue
        if {[lindex [dict get $eco_before $inst_name] 1] eq [[$inst getMaster] getName]} {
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
        set inst_name [$inst getName]
        if {[dict exists $eco_before $inst_name] &&
            [dict get $eco_before $inst_name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {net_name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO changed $cells cells and reroutes [dict size $changed] nets"

    global_route -end_incremental
    detailed_route -output_drc $build/reports/${name}_drc.rpt -verbose 1

    # Count the router's remaining violations
    set markers 0
    foreach category [$block getMarkerCategories] {
        incr markers [$category getMarkerCount]
    }
    puts "detailed routing left $markers violations"

    # Fill every row
    filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
    check_placement -verbose
}
