# Clock tree checks

set database [expr {[info exists ::env(CLOCKS_DATABASE)] ? $::env(CLOCKS_DATABASE) : ""}]
set schedule_file constraints/clock_schedule.tcl

proc fail_now {message} {
    puts "FAIL: $message"
    exit 1
}

if {$database eq "" || ![file exists $database]} {
    fail_now "give an existing database in CLOCKS_DATABASE (now '$database')"
}

# Run each corner in a session of its own
if {![info exists ::env(CLOCKS_CORNER)]} {
    set failed {}
    foreach corner {slow fast} {
        puts "== $corner corner"
        set ::env(CLOCKS_CORNER) $corner
        set channel [open "|openroad -no_init -exit -threads 4 [info script] 2>@1" r]
        while {[gets $channel line] >= 0} {
            if {![regexp {^(OpenROAD |Features |This program |Components |\[INFO ORD)} $line]} {
                puts $line
            }
        }
        if {[catch {close $channel}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed]} {
        puts "FAIL: clock checks at the [join $failed { and }] corner"
        exit 1
    }
    puts "PASS"
    exit 0
}
set corner $::env(CLOCKS_CORNER)

# Limits
set insertion_limit 350.0
set port_window {300.0 350.0}
set skew_limit 80.0
set schedule_tolerance 20.0
set offset_limit 120.0

# Print the limits for the schedule page
# The limits, registers and arrival lines are parsed by scripts/schedule_table.py,
# so their keys must stay as they are.
puts [format "limits corner=%s cap=%.1f tolerance=%.1f offset=%.1f" $corner $insertion_limit $schedule_tolerance $offset_limit]

set failures 0
proc item {ok text} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
    if {!$ok} {
        incr failures
    }
}

# Read the corner's libraries as the flow lists them
set objects [file join [file dirname $database] objects vars.tcl]
if {![file exists $objects]} {
    fail_now "$objects is missing, so the corner's library list is unknown"
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source $objects
source $::env(PLATFORM_TCL)
suppress_message STA 1140
suppress_message STA 1111
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
puts "database $database, [llength $libraries] $corner libraries"

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Read extracted parasitics where given
# CLOCKS_SPEF_DIR holds sign-off's extraction, one file a corner (SS.spef,
# FF.spef).
if {[info exists ::env(CLOCKS_SPEF_DIR)]} {
    set ::env(CLOCKS_SPEF) [file join $::env(CLOCKS_SPEF_DIR) [dict get {slow SS.spef fast FF.spef} $corner]]
    if {![file exists $::env(CLOCKS_SPEF)]} {
        fail_now "$::env(CLOCKS_SPEF) is missing"
    }
}
if {[info exists ::env(CLOCKS_SPEF)]} {
    read_spef $::env(CLOCKS_SPEF)
    puts "parasitics from $::env(CLOCKS_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# Read the schedule
if {![file exists $schedule_file]} {
    item 0 "$schedule_file is missing, so the scheduled groups are unknown"
    set clock_schedule {}
    set clock_nominal 320.0
} else {
    source $schedule_file
    if {![info exists clock_schedule] || ![info exists clock_nominal]} {
        item 0 "$schedule_file sets no clock_schedule or no clock_nominal"
        set clock_schedule {}
        set clock_nominal 320.0
    }
}

# Check the table itself
# A row has a group, its clock, clock pin patterns, the intended arrival at
# the slow corner and a reason.
puts "\n[clock format [clock seconds] -format %T] schedule table (nominal $clock_nominal ps)"
if {[llength $clock_schedule] % 5 != 0} {
    item 0 "the schedule does not have five fields a row"
    set clock_schedule {}
}
set scheduled_pins {}
set groups {}
foreach {group clock patterns intended reason} $clock_schedule {
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern] {
            lappend pins $pin
            dict set scheduled_pins [get_full_name $pin] [list $group $intended]
        }
    }
    set offset [expr {$intended - $clock_nominal}]
    set ok [expr {[llength $pins] > 0 && abs($offset) <= $offset_limit && $intended <= $insertion_limit && [string trim $reason] ne ""}]
    item $ok [format "%-17s %-9s %5d pins, intended %6.1f ps, offset %+6.1f ps, reason %s" \
        $group $clock [llength $pins] $intended $offset [expr {[string trim $reason] eq "" ? "missing" : "given"}]]
    lappend groups [list $group $clock $pins $intended]
}

# Find the tree
# A built tree puts a buffer or an inverter on a clock port's net.
proc has_tree {} {
    foreach name {clk_core clk_fab clk_link} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[regexp {^(BUF|INV|CKINV|HB[0-9])} [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}
set tree [has_tree]
set propagated [get_property [get_clocks clk_core] is_propagated]
puts "[clock format [clock seconds] -format %T] tree and clocks examined"
puts "\nclock tree [expr {$tree ? {found} : {not found}}], clocks [expr {$propagated ? {propagated} : {ideal}}]"

# Collect the sinks of each clock
# Sinks are register clock pins and the memories' clock pins. Arrivals are
# late rise arrivals with the SDC's derates.
set memory_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64"] -filter "name == rclk || name == wclk"]
set sinks {}
foreach clock {clk_core clk_fab clk_link} {
    set pins [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "name == CLK"]
    foreach pin $memory_pins {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
            lappend pins $pin
        }
    }
    dict set sinks $clock $pins
}
puts "[clock format [clock seconds] -format %T] sinks collected"

# Find the port flops by timing fan-in and fan-out of the interface ports
# Reset and scan ports are left out: the resets are asynchronous and bounded
# without clock latency, and shift runs at 100 MHz.
set port_cells {}
set interface_inputs [get_ports -quiet {site_* result_* link_* ahb_*} -filter "direction == input"]
set interface_outputs [get_ports -quiet {site_* result_* link_* ahb_*} -filter "direction == output"]
foreach path [find_timing_paths -from $interface_inputs -group_path_count 1000000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $interface_outputs -group_path_count 1000000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
puts "[clock format [clock seconds] -format %T] port flops traced"

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc spread {values} {
    if {![llength $values]} {
        return {- - -}
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {$high - $low}]]
}

puts "\n-- sinks and port flops"
foreach clock {clk_core clk_fab clk_link} {
    set port_pins {}
    foreach pin [dict get $sinks $clock] {
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_pins $pin
        }
    }
    dict set port_flops $clock $port_pins
    puts [format "%-9s %6d sinks, %5d port flops" $clock [llength [dict get $sinks $clock]] [llength $port_pins]]
    if {![llength $port_pins] && $clock ne "clk_link"} {
        item 0 "$clock has no port flops, so the interface ports were not traced"
    }
}

if {!$tree || !$propagated} {
    item 0 "insertion delay, port flops, skew and schedule need a database after the clock tree with propagated clocks"
    puts [expr {$failures ? "FAIL: $failures items at the $corner corner" : "PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

# Insertion delay at every sink of clk_core and clk_fab
puts "\n-- insertion delay at the $corner corner (ps)"
puts [format "%-9s %7s %7s %7s %7s" clock sinks min max "over"]
foreach clock {clk_core clk_fab clk_link} {
    set arrivals {}
    set over 0
    set worst ""
    foreach pin [dict get $sinks $clock] {
        set value [arrival $pin]
        lappend arrivals $value
        if {$value > $insertion_limit} {
            incr over
            if {$worst eq "" || $value > [arrival $worst]} {
                set worst $pin
            }
        }
    }
    lassign [spread $arrivals] low high
    puts [format "%-9s %7d %7.1f %7.1f %7d" $clock [llength $arrivals] $low $high $over]
    if {$clock ne "clk_link"} {
        item [expr {[llength $arrivals] > 0 && $over == 0}] [format "%s insertion delay at most %.0f ps at every sink (latest %.1f ps%s)" \
            $clock $insertion_limit $high [expr {$worst eq "" ? "" : " at [get_full_name $worst]"}]]
    }
}

# Port flops at the neighbours' balance point
# The window is a slow-corner figure. At the fast corner the port flops are
# held to the domain's own skew limit instead.
puts "\n-- port flops at the $corner corner (ps)"
foreach clock {clk_core clk_fab clk_link} {
    set arrivals {}
    foreach pin [dict get $port_flops $clock] {
        lappend arrivals [arrival $pin]
    }
    lassign [spread $arrivals] low high
    if {![llength $arrivals]} continue
    if {$corner eq "slow" && $clock ne "clk_link"} {
        lassign $port_window bottom top
        item [expr {$low >= $bottom && $high <= $top}] [format "%s port flops %d from %.1f to %.1f ps (window %.0f to %.0f ps)" \
            $clock [llength $arrivals] $low $high $bottom $top]
    } else {
        item [expr {$high - $low <= $skew_limit}] [format "%s port flops %d from %.1f to %.1f ps (spread at most %.0f ps)" \
            $clock [llength $arrivals] $low $high $skew_limit]
    }
}

# Unscheduled skew within each domain
# Pins of groups with an offset from nominal are left out. Register groups at
# nominal stay in.
puts "\n-- unscheduled skew at the $corner corner (ps)"
set register_means {}
foreach clock {clk_core clk_fab clk_link} {
    set arrivals {}
    set earliest ""
    set latest ""
    foreach pin [dict get $sinks $clock] {
        set name [get_full_name $pin]
        if {[dict exists $scheduled_pins $name] && [lindex [dict get $scheduled_pins $name] 1] != $clock_nominal} continue
        set value [arrival $pin]
        lappend arrivals $value
        if {$earliest eq "" || $value < [lindex $earliest 1]} {
            set earliest [list $name $value]
        }
        if {$latest eq "" || $value > [lindex $latest 1]} {
            set latest [list $name $value]
        }
    }
    lassign [spread $arrivals] low high skew
    dict set register_means $clock [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [format "registers corner=%s clock=%s sinks=%d mean=%.1f earliest=%.1f latest=%.1f" \
        $corner $clock [llength $arrivals] [dict get $register_means $clock] $low $high]
    item [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps over %d sinks (limit %.0f ps), earliest %s, latest %s" \
        $clock $skew [llength $arrivals] $skew_limit [lindex $earliest 0] [lindex $latest 0]]
}

# Scheduled arrivals against the table
# The intended arrivals are slow-corner figures. At the fast corner each
# group's offset from its domain's mean register arrival is checked against
# the offset limit and the cap instead.
puts "\n-- scheduled groups at the $corner corner (ps)"
puts [format "%-17s %-9s %5s %8s %7s %7s %7s" group clock pins intended min max worst]
foreach entry $groups {
    lassign $entry group clock pins intended
    if {![llength $pins]} continue
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [arrival $pin]
    }
    lassign [spread $arrivals] low high
    set worst [expr {max(abs($low - $intended), abs($high - $intended))}]
    puts [format "%-17s %-9s %5d %8.1f %7.1f %7.1f %7.1f" $group $clock [llength $pins] $intended $low $high $worst]
    puts [format "arrival corner=%s group=%s clock=%s pins=%d intended=%.1f earliest=%.1f latest=%.1f" \
        $corner $group $clock [llength $pins] $intended $low $high]
    if {$corner eq "slow"} {
        item [expr {$worst <= $schedule_tolerance}] [format "%s arrivals within %.0f ps of %.1f ps (worst %.1f ps)" \
            $group $schedule_tolerance $intended $worst]
        set offset_low [expr {$low - $clock_nominal}]
        set offset_high [expr {$high - $clock_nominal}]
    } else {
        set mean [dict get $register_means $clock]
        set offset_low [expr {$low - $mean}]
        set offset_high [expr {$high - $mean}]
    }
    item [expr {max(abs($offset_low), abs($offset_high)) <= $offset_limit && $high <= $insertion_limit}] \
        [format "%s offset %+.1f to %+.1f ps from nominal (limit %.0f ps), latest %.1f ps (cap %.0f ps)" \
        $group $offset_low $offset_high $offset_limit $high $insertion_limit]
}

puts [expr {$failures ? "FAIL: $failures items at the $corner corner" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
