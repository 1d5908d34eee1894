# Detailed routing retries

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

# Route, and after a lost pin access rip up that cell's nets and route again
# On a routed block the ECO's detailed_route can stop with DRT-1231 on a pin
# whose access the new cells and the old wires around it have closed.
# Removing the wires of the cell's nets frees the tracks next to it.
rename detailed_route route_once
proc detailed_route {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {route_once {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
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
    }
    error "detailed routing lost pin access in $attempt attempts"
}

# Return the signal nets of every violation in a router report
proc violation_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {- sources} [regexp -all -inline -line {srcs: (.*)$} $text] {
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> net_name]} {
                set net [[ord::get_db_block] findNet $net_name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets $net_name $net
                }
            }
        }
    }
    return [dict values $nets]
}
