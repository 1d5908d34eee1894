# Timing repair of the patch, one mode a session

source flow/common.tcl
source eco/eco_route.tcl
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
open_stage $input
set ::clock_tree_built 1
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer

# Time the mode on the patch's extraction
# Nets that an earlier session of this step added have no parasitics yet
# and are timed as ideal wires.
read_spef -corner slow $build/results/route.spef
read_spef -corner fast $build/results/route.spef
if {$mode eq "func"} {
    read_constraints
    read_sdc constraints/func_pin_skew.sdc
} else {
    read_sdc constraints/shift.sdc
    read_sdc constraints/shift_pin_skew.sdc
}
foreach corner {slow fast} {
    puts "$mode mode before the repair, $corner corner"
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
}

# Free the rows and note every cell before the repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Keep the start cells and nets as they are
# The start cells stay locked, and repair may neither size nor remove them,
# so it adds buffers and sizes only the patch's own cells. Loads on a net
# that the patch changed stay free, because a buffer in front of them must
# take their pin and repair_design stops on a dont_touch load (RSZ-3006).
# Every other net is left alone too, so repair mends only what the patch
# disturbed.
set patch_cells {}
set lists [list $build/reports/patch_cells.txt]
if {$mode eq "shift"} {
    lappend lists $build/reports/repair_func_cells.txt
}
foreach name [read_net_list {*}$lists] {
    dict set patch_cells $name 1
}
set free_loads {}
set lists [list $build/patch_nets.txt $build/place_nets.txt]
if {$mode eq "shift"} {
    lappend lists $build/repair_func_nets.txt
}
set changed_nets {}
foreach name [read_net_list {*}$lists] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets $name 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set free_loads [[$iterm getInst] getName] 1
        }
    }
}
set frozen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $patch_cells $name] && ![dict exists $free_loads $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
    }
}
set frozen_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
}

# Repair slew to a 15% margin, then setup in the functional mode, then hold
if {$mode eq "func"} {
    repair_design -slew_margin 15
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning
}
repair_timing -hold -hold_margin 10
foreach inst $frozen {
    $inst setDoNotTouch 0
}
foreach net $frozen_nets {
    $net setDoNotTouch 0
}

# Size back every start cell that repair sized
# A free load can still be sized as the driver of its own net, and a larger
# cell would have to leave its place. The buffers that repair added stay.
set reverted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set master [lindex [dict get $before $name] 1]
    if {$master ne [[$inst getMaster] getName] && ![dict exists $patch_cells $name]} {
        lappend reverted "$name [[$inst getMaster] getName] -> $master"
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}

# Legalize the new cells alone
detailed_placement
check_placement -verbose

# Find the cells that the repair added or changed
set added {}
set resized {}
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized "$name $master -> [[$inst getMaster] getName]"
        } elseif {$location eq [$inst getLocation]} {
            continue
        }
    } else {
        dict lappend added [[$inst getMaster] getName] $name
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
        }
    }
}

set report [open $build/reports/repair_$mode.txt w]
puts $report "Cells added by the $mode-mode repair"
set total 0
dict for {master names} $added {
    puts $report [format "  %-28s %4d" $master [llength $names]]
    incr total [llength $names]
}
puts $report [format "  %-28s %4d" total $total]
puts $report "Cells resized: [llength $resized]"
foreach line $resized {
    puts $report "  $line"
}
puts $report "Start cells sized back: [llength $reverted]"
foreach line $reverted {
    puts $report "  $line"
}
close $report

# Keep the repair's cells and nets for the later steps
set file [open $build/reports/repair_${mode}_cells.txt w]
dict for {master names} $added {
    puts $file [join $names \n]
}
close $file
set file [open $build/repair_${mode}_nets.txt w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file

# Route in the last session, with the first session's nets too
if {$mode eq "func"} {
    puts [read [set file [open $build/reports/repair_$mode.txt]]][close $file]
    connect_supplies
    write_db $build/repair_func.odb
} else {
    lassign [route_nets [read_net_list $build/repair_func_nets.txt $build/repair_shift_nets.txt] repair] rerouted markers
    set report [open $build/reports/repair_$mode.txt a]
    puts $report "Nets rerouted after both modes: $rerouted"
    puts $report "Router violations left: $markers"
    close $report
    puts [read [set file [open $build/reports/repair_func.txt]]][close $file]
    puts [read [set file [open $build/reports/repair_$mode.txt]]][close $file]
    if {$markers} {
        error "detailed routing left $markers violations"
    }
    connect_supplies
    write_db $build/repair.odb
    write_def $build/results/repair.def
}
