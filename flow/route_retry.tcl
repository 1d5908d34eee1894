# Detailed routing with pin access and short retries

# Remove the wires of the given nets
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Route, ripping up what the router could not finish, up to four times
# On a routed block the ECO's detailed_route can stop with DRT-1231 on a pin
# whose access the new cells and the old wires around it have closed, and it
# can end with shorts between a new net and an old wire that it never moves
# (r13: 88 shorts on M2 and M3 beside new hold buffers at the die edges).
# Removing the wires of the cell's nets, or of both nets of each violation,
# and routing again cleared both in r13.
rename detailed_route route_once
proc detailed_route {args} {
    set block [ord::get_db_block]
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    if {[lsearch -exact $args -output_drc] < 0} {
        error "detailed_route needs -output_drc here, to find the nets of what it leaves"
    }
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {route_once {*}$args} message]
        set output [utl::teeStringEnd]
        if {$failed} {
            if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
                error $message
            }
            set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "the cell of pin $pin is not in the database"
            }
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
            puts "pin $pin has no access point, so [destroy_wires $nets] nets of [$inst getName] are routed again (attempt $attempt)"
            continue
        }

        # Count what the router left, and take the nets from its report
        set markers 0
        foreach category [$block getMarkerCategories] {
            incr markers [$category getMarkerCount]
        }
        if {$markers == 0} {
            return
        }
        set file [open $report]
        set text [read $file]
        close $file
        set nets {}
        foreach {- sources} [regexp -all -inline -line {srcs: (.*)$} $text] {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> net_name]} {
                    set net [$block findNet $net_name]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set nets $net_name $net
                    }
                }
            }
        }
        if {[dict size $nets] == 0} {
            puts "detailed routing left $markers violations on no signal net"
            return
        }
        puts "detailed routing left $markers violations, so [destroy_wires [dict values $nets]] of their nets are routed again (attempt $attempt)"
    }
    puts "detailed routing still has violations after [expr {$attempt - 1}] attempts"
}
