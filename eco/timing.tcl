# Timing of the patched database, one mode and corner a session

source flow/common.tcl
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set input $::env(ECO_INPUT)

# Read the corner's libraries alone, as sign-off does
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
source $::env(PLATFORM_TCL)
suppress_message STA 1140
suppress_message STA 1111
foreach lib $::env([expr {$corner eq "ss" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]) {
    read_liberty $lib
}
read_db $build/$input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_spef $build/results/$input.spef
if {$mode eq "func"} {
    read_constraints
    read_sdc constraints/func_pin_skew.sdc
} else {
    read_sdc constraints/shift.sdc
    read_sdc constraints/shift_pin_skew.sdc
}
source constraints/clock_schedule.tcl
set block [ord::get_db_block]

set report [open $build/reports/timing_${input}_${mode}_$corner.txt w]
puts $report "Mode $mode, corner [string toupper $corner], on $input.spef"
puts $report ""

# Report worst slack and failing endpoints of each check
puts $report [format "%-6s %10s %12s %8s" check "WNS (ps)" "TNS (ps)" failing]
foreach {check delay} {setup max hold min} {
    set worst "-"
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "-" || $slack < $worst} {
            set worst [format %.1f $slack]
        }
    }
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    puts $report [format "%-6s %10s %12.1f %8d" $check $worst $total $failing]
}
puts $report ""
puts $report "Slew, capacitance and fanout limits"
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [string trim [sta::redirect_string_end]]
if {$limits eq ""} {
    set limits "no violation"
}
puts $report [join [lrange [split $limits \n] 0 30] \n]
puts $report ""

# Read a list of names
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# Find the new flops among the registers
set patch_names {}
foreach name [read_names $build/reports/patch_cells.txt] {
    dict set patch_names $name 1
}
set patch_pins {}
set new_arrivals {}
foreach cell [all_registers] {
    if {![dict exists $patch_names [[sta::sta_to_db_inst $cell] getName]]} continue
    lappend patch_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    lappend new_arrivals [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
}
# Report the new flops' clock arrival and paths
if {[llength $new_arrivals]} {
    puts $report [format "clock arrival at the %d new flops from %.1f to %.1f ps" [llength $new_arrivals] \
        [tcl::mathfunc::min {*}$new_arrivals] [tcl::mathfunc::max {*}$new_arrivals]]
}
if {[llength $patch_pins]} {
    foreach {check delay} {setup max hold min} {
        foreach path [lrange [find_timing_paths -path_delay $delay -to $patch_pins -sort_by_slack -group_path_count 1] 0 0] {
            puts $report [format "worst %s slack into the new flops %.1f ps, at %s" $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
puts $report ""

# Report the register clock arrivals and the scheduled groups
puts $report "Register clock arrivals (ps)"
puts $report [format "%-9s %7s %7s %7s %7s %7s" clock sinks min mean max spread]
foreach clock [get_clocks *] {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "name == CLK"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} continue
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts $report [format "%-9s %7d %7.1f %7.1f %7.1f %7.1f" [get_name $clock] [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}
if {$mode eq "func"} {
    puts $report ""
    puts $report "Scheduled groups (ps, nominal $clock_nominal)"
    foreach {group clock patterns intended reason} $clock_schedule {
        set arrivals {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $pattern] {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $arrivals]} {
            puts $report [format "%-17s %-9s %5d pins, intended %5.1f, from %6.1f to %6.1f" $group $clock [llength $arrivals] \
                $intended [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
}
close $report
puts [read [set file [open $build/reports/timing_${input}_${mode}_$corner.txt]]][close $file]
