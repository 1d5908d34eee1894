# Shared stage setup

set build $::env(FLOW_BUILD)
source $build/objects/vars.tcl
source flow/settings.tcl
set_thread_count $::env(THREADS)

# Read the kit and the previous stage's database
proc open_stage {input} {
    global build
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    source $::env(PLATFORM_TCL)
    suppress_message STA 1140

    # The kit's RVT fast library is a later release with a few arcs fewer
    suppress_message STA 1111
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $build/$input.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Read the functional constraints
proc read_constraints {} {
    read_sdc constraints/func.sdc
}

# Estimate a unit's cell area from its share of the flops
# Flat synthesis names only the registers after their RTL path, so a unit's
# logic is taken in proportion to its flops.
proc unit_area {pattern} {
    set area 0
    set flops 0
    set unit_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            incr flops
            if {[string match $pattern [$inst getName]]} {
                incr unit_flops
            }
        }
    }
    return [expr {$area * $unit_flops / max($flops, 1)}]
}

# Convert between microns and database units
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place a memory tap on the way from its tree driver to its clock gate
# Stacked beside their drivers, up to seven taps and the root buffers shared
# one row end next to a macro, and that row's rails set the block's worst
# supply drop (r20). Each tap goes 10 um, or half the span if that is
# shorter, from the driver toward its gate, one row above the line.
proc tap_location {driver_x driver_y gate_x gate_y} {
    set span [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]
    set fraction 0.0
    if {$span > 0} {
        set fraction [expr {min(0.5, [dbu 10.0] / double($span))}]
    }
    set x [expr {round($driver_x + $fraction * ($gate_x - $driver_x))}]
    set y [expr {round($driver_y + $fraction * ($gate_y - $driver_y)) + [dbu 0.27]}]
    return [list $x $y]
}

# Connect every supply pin, those of cells added since too
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Write the database and a short report of the stage
proc save_stage {name {timing 0}} {
    global build
    set report [open $build/reports/$name.txt w]
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set cell_area 0
    set macro_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    puts $report [format "instances      %d (%d cells, %d macros)" [llength [$block getInsts]] $cells [expr {[llength [$block getInsts]] - $cells}]]
    puts $report [format "core           %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
    puts $report [format "cell area      %.1f um2" $cell_area]
    puts $report [format "macro area     %.1f um2" $macro_area]
    puts $report [format "utilization    %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $report [format "SLVT           %.1f%% of instances" [expr {100.0 * $slvt / [llength [$block getInsts]]}]]
    if {$timing} {
        report_clock_slack $report
    }
    close $report
    if {$timing} {
        report_checks -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > $build/reports/$name.paths.txt
        report_checks -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $build/reports/$name.paths.txt
    }
    puts [read [set file [open $build/reports/$name.txt]]][close $file]
    connect_supplies
    write_db $build/$name.odb
}

# Report worst slack and total negative slack per capture clock at the slow corner
# The bounded crossings and resets form the group "path delay".
proc report_clock_slack {channel} {
    puts $channel [format "%-12s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
    set groups {}
    foreach clock [get_clocks *] {
        lappend groups [get_name $clock]
    }
    lappend groups "path delay"
    foreach name $groups {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -corner slow -path_group [list $name] -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq ""} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} {
            set worst "-"
        } else {
            set worst [format %.1f $worst]
        }
        puts $channel [format "%-12s %10s %12.1f %10d" $name $worst $total $failing]
    }
}
