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
# The incremental global router only sees edits made in its own session, so
# each net is taken off its driver and put back to mark it. Its old wires
# are removed and detailed routing then builds the net afresh. A second pass
# reroutes the nets of any violation left, as the skew_route stage does.
proc route_nets {names step} {
    global build
    set block [ord::get_db_block]
    global_route -start_incremental
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms]} {
            set iterm [lindex $iterms 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend nets $net
    }
    set destroyed [destroy_wires $nets]
    puts "rerouting [llength $nets] nets, $destroyed of them had wires"
    global_route -end_incremental -congestion_report_file $build/reports/${step}_congestion.rpt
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
    return [list [llength $nets] $markers]
}
