# Detailed routing with pin access retries

# Rip up the nets of a cell that lost its pin access, then route again
# On a routed block the ECO's detailed_route can stop with DRT-1231 on a pin
# whose access the new cells and the old wires around it have closed.
# Removing the wires of that cell's nets frees the tracks next to it.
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
        set nets 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr nets
            }
        }
        puts "pin $pin has no access point, so $nets nets of [$inst getName] are routed again (attempt $attempt)"
    }
    error "detailed routing lost pin access in $attempt attempts"
}
