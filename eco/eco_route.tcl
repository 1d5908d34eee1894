# Reroute of the nets that an ECO step changed

source flow/route_retry.tcl

# Read net names from the lists of earlier steps
proc read_net_list {args} {
    set names {}
    foreach path $args {
        set file [open $path]
        foreach name [split [string trim [read $file]] \n] {
            if {$name ne ""} {
                dict set names $name 1
            }
        }
        close $file
    }
    return [dict keys $names]
}

# Route the given nets again and fill the rows
# The cells and nets of an ECO step come from an earlier session, so the
# incremental global router, which sees only edits of its own session, gives
# the new nets no guides, and detailed routing then leaves them open. A whole
# global route (about 10 s here) gives every net fresh guides. Detailed
# routing keeps the wires that a net already has, so only the nets whose wires
# are removed here and the nets that never had any are routed.
proc route_nets {names step} {
    global build
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    set destroyed [destroy_wires $nets]
    puts "rerouting [llength $nets] nets, $destroyed of them had wires"
    global_route -congestion_report_file $build/reports/${step}_congestion.rpt
    detailed_route -output_drc $build/reports/${step}_drc.rpt -verbose 1

    set markers 0
    foreach category [$block getMarkerCategories] {
        incr markers [$category getMarkerCount]
    }
    puts "detailed routing left $markers violations"
    if {$markers} {
        set violations [violation_nets $build/reports/${step}_drc.rpt]
        puts "[destroy_wires $violations] nets of the violations are routed again"
        detailed_route -output_drc $build/reports/${step}_drc_again.rpt -verbose 1
        set markers 0
        foreach category [$block getMarkerCategories] {
            incr markers [$category getMarkerCount]
        }
        puts "detailed routing left $markers violations"
    }

    filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
    check_placement -verbose

    # Stop on any net of two or more pins that is left without wires
    set open [open_nets]
    if {[llength $open]} {
        error "[llength $open] nets have no wires after routing, for example [lrange $open 0 4]"
    }
    return [list [llength $nets] $markers]
}

# Signal nets with two or more pins and no wires
proc open_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend found [$net getName]
        }
    }
    return $found
}
