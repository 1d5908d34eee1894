# Flow checks for CI

source flow/common.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
open_stage $stage

set block [ord::get_db_block]
set failures 0

# Report one failed item
proc fail {message} {
    global failures
    puts "CHECK FAIL: $message"
    incr failures
}

# Read this mode's constraints; the caller reads the log for names that match nothing
puts "CHECK: reading constraints/$mode.sdc"
read_sdc constraints/$mode.sdc

# Look for unconstrained endpoints, unclocked registers, loops and lost generated clocks
# check_setup also lists the first stages behind the asynchronous reset pins,
# whose only paths are bounded by set_max_delay, so an endpoint passes when
# the timer finds a constrained path to it.
# In shift mode OpenSTA passes no edge through a clock gate whose SE is
# held at 1, so the registers behind the gates are left to sign-off there.
if {$mode eq "func"} {
    set setup_report $build/reports/check_setup_$mode.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_report
    set section ""
    set findings 0
    foreach line [split [read [set file [open $setup_report]]][close $file] "\n"] {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} continue
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "unconstrained endpoint*" $section]} {
            set pins [get_pins -quiet $name]
            if {[llength $pins] == 0} {
                set pins [get_ports -quiet $name]
            }
            if {[llength $pins] && [llength [find_timing_paths -to $pins -group_path_count 1]]} {
                puts "CHECK: $name is bounded by an exception"
                continue
            }
        }
        fail "check_setup: $section: $name"
        incr findings
    }
    if {$findings == 0} {
        puts "CHECK: check_setup clean in $mode mode"
    }
}

if {$mode eq "func"} {
    # Hold every macro to the core, the grid and its orientations
    set core [$block getCoreArea]
    set site_width [[lindex [$block getRows] 0] getSite]
    set site_width [$site_width getWidth]
    set row_height 270
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
            fail "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
            fail "macro $name is off the placement grid"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            fail "macro $name has orientation [$inst getOrient]"
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name $box]
    }
    puts "CHECK: [llength $boxes] macros checked"

    # Every supply pin on its net and on the grid
    set supply_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr supply_pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    puts "CHECK: $supply_pins supply pins on their nets"

    # Legalise in this session only, so the cells sit on the rails for the grid check
    detailed_placement
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "power grid $net: $message"
        }
    }
}

puts "CHECK: $failures failures in $mode mode"
exit [expr {$failures > 0}]
