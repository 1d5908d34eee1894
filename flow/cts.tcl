# Clock tree synthesis

source flow/common.tcl
open_stage detail
read_constraints
source constraints/clock_schedule.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Estimate clock wires as they come out extracted
# With M5's values the extracted tree came 17 ps earlier than estimated
# (r11). Net by net, the trunk nets, routed on M5 and M6 under the
# double-spacing rule, carry 0.74 of the wire capacitance that M5's values
# give, and the leaf nets on M2 and M3 carry 0.99. The resistance is that of
# M5 and M6 by their shares of the trunk. The capacitance puts the mean
# register arrival on the extracted one.
set_wire_rc -clock -resistance 0.0171 -capacitance 0.147

# Take the memories' clock gates off the tree
# Every memory clock pin is the only load of its own clock gate. The gate's
# clock input is cut here, so that the tree builder sees no macro sink and
# builds no macro tree, and is tied to the register tree once that is built.
set memory_gates {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "name == rclk || name == wclk"] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {[llength $gate] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
        error "[get_full_name $pin] is not driven by a clock gate"
    }
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "clock gate [get_full_name $gate] drives [llength $loads] pins besides [get_full_name $pin]"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set clock_input [[sta::sta_to_db_inst $gate] findITerm CLK]
    dict set memory_gates [get_full_name $pin] [list $gate $clock $clock_input]
    $clock_input disconnect
}
puts "took [dict size $memory_gates] memory clock gates off the tree"

# Build the trees in SLVT
# An LVT tree reached 353 ps at a third of this size, against 308 ps in SLVT.
# Dummy loads are left out because they only add delay.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max

# Measure the late arrival of a clock at its register clock pins
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "name == CLK"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay each root to the nominal arrival
# The trees come out shorter than the neighbours' balance point, so buffers
# go between the clock pin and the tree's root buffer until the mean arrival
# at the registers is within 10 ps of nominal.
set delay_buffer BUFx4_ASAP7_75t_L
foreach clock {clk_core clk_fab clk_link} {
    set port [$block findBTerm $clock]
    for {set count 0} {$count < 16} {incr count} {
        set arrival [mean [register_arrivals $clock]]
        if {$arrival > $clock_nominal - 10} break
        set location [list [microns [[$port getBBox] xCenter]] [microns [expr {[[$port getBBox] yCenter] - [dbu 2.0]}]]]
        insert_buffer -buffer_cell $delay_buffer -net [[$port getNet] getName] -location $location -buffer_name ${clock}_delay_$count
        estimate_parasitics -placement
        report_worst_slack -max
    }
    puts [format "%-9s root delay buffers %2d, mean register arrival %.1f ps" $clock $count [mean [register_arrivals $clock]]]
}

# Hang each memory gate on the tree at its scheduled arrival
# Each memory clock gate is sized up to drive its 25 fF macro pin and hangs
# behind a tap buffer of its own. The tap sits near the driver of the tree
# net that it joins, so the subtree behind that net sees only the tap's pin,
# and most of the wire to the gate is on the tap's output. The net is chosen for the
# arrival plus the tap, wire and gate delay nearest the schedule. The delay is
# first taken as 60 ps plus 0.15 ps per um from the driver to the gate, then
# as measured for the net taken, over four passes, and each gate keeps its
# best pass. Delay buffers then go in front of a gate that is still early,
# one round at a time, until its pin is within 8 ps of the schedule. With
# taps beside the gate on nets within 80 um (r07), FIFO write clocks came up
# to 68 ps late, because no net near the FIFOs was early enough.
set schedule_rows {}
foreach {group clock pins arrival reason} $clock_schedule {
    lappend schedule_rows [list $group $clock $pins $arrival]
}

proc scheduled_arrival {pin} {
    global schedule_rows
    foreach row $schedule_rows {
        lassign $row group clock patterns arrival
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return [list $group $arrival]
            }
        }
    }
    error "$pin has no row in the clock schedule"
}

# Find the buffers of each clock's tree
proc tree_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match memory_* [$inst getName]]} continue
        set clocks [get_property [get_pins [$inst getName]/Y] clocks]
        if {[llength $clocks] == 1} {
            dict lappend found [get_name [lindex $clocks 0]] $inst
        }
    }
    return $found
}

# Place a new clock buffer between a net and one or more loads
proc add_clock_buffer {name master net loads x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach load $loads {
        if {[$load getNet] ne "NULL"} {
            $load disconnect
        }
        $load connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set tap_buffer BUFx4_ASAP7_75t_SL
set memory_delay_buffer BUFx2_ASAP7_75t_L
set reach [dbu 150.0]
set wire_delay 0.15
set taps {}
set memory_delays {}
dict for {pin entry} $memory_gates {
    lassign $entry gate clock clock_input
    [sta::sta_to_db_inst $gate] swapMaster $gate_master
    dict set memory_delays $pin 0
}

set gate_delay {}
set best_taps {}
foreach pass {1 2 3 4} {
    set candidates {}
    dict for {clock buffers} [tree_buffers] {
        foreach inst $buffers {
            lassign [$inst getLocation] x y
            set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
            dict lappend candidates $clock [list [[$inst findITerm Y] getNet] $arrival $x $y]
        }
    }
    dict for {pin entry} $memory_gates {
        lassign $entry gate clock clock_input
        lassign [scheduled_arrival $pin] group target
        set base [expr {[dict exists $gate_delay $pin] ? [dict get $gate_delay $pin] : 60.0}]
        lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
        set best ""
        foreach candidate [dict get $candidates $clock] {
            lassign $candidate net arrival x y
            set span [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$span > $reach} continue
            set distance [microns $span]
            set score [expr {abs($arrival + $base + $wire_delay * $distance - $target) + 0.02 * $distance}]
            if {$best eq "" || $score < $best_score} {
                set best $candidate
                set best_score $score
            }
        }
        lassign $best net arrival x y
        set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        if {![dict exists $taps $pin]} {
            dict set taps $pin [add_clock_buffer memory_tap_[dict size $taps] $tap_buffer $net [list $clock_input] \
                {*}[tap_location $x $y $gate_x $gate_y]]
        } else {
            set tap [dict get $taps $pin]
            set tap_input [$tap findITerm A]
            $tap_input disconnect
            $tap_input connect $net
            $tap setLocation {*}[tap_location $x $y $gate_x $gate_y]
        }
        dict set memory_gates $pin [list $gate $clock $clock_input $arrival $distance]
    }
    estimate_parasitics -placement
    dict for {pin entry} $memory_gates {
        lassign $entry gate clock clock_input source distance
        lassign [scheduled_arrival $pin] group target
        set pin_arrival [get_property [get_pins $pin] arrival_max_rise]
        set measured [expr {$pin_arrival - $source}]
        dict set gate_delay $pin [expr {$measured - $wire_delay * $distance}]
        puts [format "pass %d %-42s tap %.0f um from the gate, arrival %.1f ps" $pass $pin $distance $pin_arrival]
        set tap [dict get $taps $pin]
        set cost [expr {$pin_arrival > $target ? $pin_arrival - $target : 0.3 * ($target - $pin_arrival)}]
        if {![dict exists $best_taps $pin] || $cost < [lindex [dict get $best_taps $pin] 0]} {
            dict set best_taps $pin [list $cost [[$tap findITerm A] getNet] [$tap getLocation] $entry]
        }
    }
}

# Go back to each gate's best pass
# The wire delay is not linear in length, so a later pass can pick a worse
# net. An early gate costs less than a late one, because delay buffers
# follow.
dict for {pin best} $best_taps {
    lassign $best cost net location entry
    set tap [dict get $taps $pin]
    set tap_input [$tap findITerm A]
    $tap_input disconnect
    $tap_input connect $net
    $tap setLocation {*}$location
    dict set memory_gates $pin $entry
}
estimate_parasitics -placement

set delay_count 0
for {set round 0} {$round < 12} {incr round} {
    set added 0
    dict for {pin entry} $memory_gates {
        lassign $entry gate clock clock_input
        lassign [scheduled_arrival $pin] group target
        if {[get_property [get_pins $pin] arrival_max_rise] > $target - 8} continue
        lassign [[sta::sta_to_db_inst $gate] getLocation] x y
        add_clock_buffer memory_delay_[incr delay_count] $memory_delay_buffer \
            [$clock_input getNet] [list $clock_input] $x [expr {$y - [dbu 0.27]}]
        dict incr memory_delays $pin
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
report_worst_slack -max
dict for {pin entry} $memory_gates {
    lassign [scheduled_arrival $pin] group target
    puts [format "%-42s %2d delay buffers, arrival %.1f ps for %.1f" $pin [dict get $memory_delays $pin] \
        [get_property [get_pins $pin] arrival_max_rise] $target]
}

# Follow the final tree with the port budgets
read_constraints
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

# Put the trunk under a double-spacing rule
# The kit allows no double width. Its width tables go from 0.024 straight to
# 0.12 um on M5 and from 0.032 to 0.16 um on M6 and M7, and with 2x wires the
# router left about 160 RECTONLY markers where the wire met a via (r07), so
# the trunk keeps the default width. Leaf nets, which reach register and
# memory clock pins, keep the default rule. The rule is assigned after repair,
# because repair_timing stops on a net with a rule (ODB-0445).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend widths $name [microns [$layer getWidth]]
    lappend spacings $name [expr {2 * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set tree {}
dict for {clock buffers} [tree_buffers] {
    foreach inst $buffers {
        dict set tree [$inst getName] 1
    }
}
set trunk 0
foreach name [dict keys $tree] {
    set net [[[$block findInst $name] findITerm A] getNet]
    set inner 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $tree [[$iterm getInst] getName]]} {
            set inner 0
        }
    }
    if {$inner && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "clock_trunk rule on $trunk nets"

estimate_parasitics -placement

# Report the tree
set report [open $build/reports/cts_clock.txt w]
set memory_pins [dict keys $memory_gates]
set port_cells {}
set inputs [get_ports {site_* result_* link_* ahb_*} -filter "direction == input"]
set outputs [get_ports {site_* result_* link_* ahb_*} -filter "direction == output"]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
puts $report "Register arrivals at the slow corner (ps)"
puts $report [format "%-9s %7s %7s %7s %7s %7s   %s" clock sinks min mean max skew "port flops"]
foreach clock {clk_core clk_fab clk_link} {
    set arrivals {}
    set port_arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "name == CLK"] {
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_arrivals $arrival
        }
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set ports "-"
    if {[llength $port_arrivals]} {
        set ports [format "%d from %.1f to %.1f" [llength $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]
    }
    puts $report [format "%-9s %7d %7.1f %7.1f %7.1f %7.1f   %s" $clock [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}] $ports]
}

puts $report "\nScheduled groups at the slow corner (ps)"
puts $report [format "%-17s %-9s %5s %8s %7s %7s %7s" group clock pins intended min max "worst"]
foreach {group clock patterns intended reason} $clock_schedule {
    set arrivals {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "schedule group $group matches no clock pin"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set worst [expr {max(abs($low - $intended), abs($high - $intended))}]
    puts $report [format "%-17s %-9s %5d %8.1f %7.1f %7.1f %7.1f" $group $clock [llength $arrivals] $intended $low $high $worst]
}

puts $report "\nMemory clock pins (ps)"
dict for {pin entry} $memory_gates {
    lassign $entry gate clock clock_input source
    puts $report [format "%-42s %-9s %7.1f  after %d delay buffers" $pin $clock \
        [get_property [get_pins $pin] arrival_max_rise] [dict get $memory_delays $pin]]
}

# Report hold buffers against the standard-cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts $report [format "\nhold buffers   %d, %.1f um2, %.2f%% of standard-cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# Report slack per group at both corners
puts $report [format "\n%-12s %-6s %-5s %10s %12s %8s" group corner check "WNS (ps)" "TNS (ps)" failing]
foreach corner {slow fast} {
    foreach check {setup hold} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        foreach group {clk_core clk_fab clk_link "path delay"} {
            set worst "-"
            foreach path [find_timing_paths -corner $corner -path_delay $delay -path_group [list $group] -group_path_count 1] {
                set worst [format %.1f [get_property $path slack]]
            }
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -corner $corner -path_delay $delay -path_group [list $group] -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
                set total [expr {$total + [get_property $path slack]}]
                incr failing
            }
            puts $report [format "%-12s %-6s %-5s %10s %12.1f %8d" $group $corner $check $worst $total $failing]
        }
    }
}
close $report
puts [read [set file [open $build/reports/cts_clock.txt]]][close $file]

report_cts -out_file $build/reports/cts_tree.txt
save_stage cts 1
