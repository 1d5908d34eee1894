# Memory clock schedule ECO

source flow/common.tcl
source flow/eco_steps.tcl
source flow/route_retry.tcl
open_stage trim
set ::clock_tree_built 1
set block [ord::get_db_block]
read_constraints
source constraints/clock_schedule.tcl

# A round of edits starts when a memory clock pin is more than 15 ps from
# its scheduled arrival, which leaves 5 ps of the specification's 20 ps for
# the later ECO's reroutes. It then corrects every pin further than the aim,
# half the specification's 20 ps. A delay buffer in
# front of the gate moves the pin by about 28 ps (r11), so one is added or
# taken out only where that brings the pin nearer its schedule. Smaller
# steps come from sizing the tap buffer.
set aim 10.0
set start 15.0
set tolerance 20.0
set rounds 3
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 28.0
set tap_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gate_sizes {ICGx3_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx5_ASAP7_75t_SL}

proc read_extraction {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc memory_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "name == rclk || name == wclk"]
}

proc schedule_row {pin} {
    global clock_schedule
    foreach {group clock patterns arrival reason} $clock_schedule {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return [list $group $arrival]
            }
        }
    }
    error "$pin has no row in the clock schedule"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driving cell"
}

# Clock input of the memory's clock gate, and the cells in front of it
proc gate_input {pin} {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    return [[sta::sta_to_db_inst $gate] findITerm CLK]
}

proc delay_buffer_before {iterm} {
    set inst [net_driver [$iterm getNet]]
    if {[regexp {^(memory_delay|memory_trim|schedule_delay)_} [$inst getName]]} {
        return $inst
    }
    return ""
}

proc tap_before {iterm} {
    set inst [net_driver [$iterm getNet]]
    while {![string match memory_tap_* [$inst getName]]} {
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    return $inst
}

# Print every memory clock pin and each group's worst error
proc report_schedule {title} {
    puts "$title"
    set worst {}
    foreach pin [memory_pins] {
        set name [get_full_name $pin]
        lassign [schedule_row $name] group target
        set arrival [get_property $pin arrival_max_rise]
        set error [expr {$arrival - $target}]
        puts [format "  %-42s %-16s arrival %6.1f ps for %5.1f, error %+6.1f" $name $group $arrival $target $error]
        if {![dict exists $worst $group] || abs($error) > [dict get $worst $group]} {
            dict set worst $group [expr {abs($error)}]
        }
    }
    dict for {group error} $worst {
        puts [format "  %-16s worst error %5.1f ps" $group $error]
    }
    return $worst
}

# Take one delay buffer out from in front of a gate
proc remove_delay_buffer {inst} {
    set block [ord::get_db_block]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    foreach net [list $input_net $output_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# Size a tap buffer or a clock gate one step up or down
proc resize_cell {name inst sizes step} {
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$size < 0} {
        puts "  $name: [$inst getName] is not one of the sizes [join $sizes {, }]"
        return
    }
    incr size $step
    if {$size < 0 || $size >= [llength $sizes]} {
        puts "  $name: [$inst getName] has no size left in that direction"
        return
    }
    set master [lindex $sizes $size]
    puts "  $name: sizes [$inst getName] to $master"
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# Put a cell on the free row site nearest a point
# A driver can sit in the top row, so the point above it may lie outside
# the rows. Legalization left a moved cell on its neighbour in the first
# release run, so the cell is put on free sites here, in the row's
# orientation, searching the rows within 1 um of the point.
proc place_in_row {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set window [dbu 20.0]
    set occupied {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box xMax] < $x - $window || [$box xMin] > $x + $window} continue
        if {[$box yMax] < $y - $window || [$box yMin] > $y + $window} continue
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) > [dbu 1.0]} continue
        set site_width [[$row getSite] getWidth]
        set start [expr {[$box xMin] + $site_width * round(double($x - [$box xMin]) / $site_width)}]
        for {set step 0} {$step < 400} {incr step} {
            foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                set free 1
                foreach area $occupied {
                    lassign $area left bottom right top
                    if {$candidate < $right && $candidate + $width > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                set cost [expr {abs($candidate - $x) + abs([$box yMin] - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $candidate [$box yMin] [$row getOrient]]
                }
                break
            }
            if {$best ne "" && $step * $site_width > [lindex $best 0]} break
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName] near ($x, $y)"
    }
    lassign $best cost left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# Move a late pin's tap to an earlier net of its tree
# The delay behind the tap's input is kept, and the wire from the new driver
# to the gate adds 0.15 ps/um over the old one, as at the clock stage. The
# tap sits near the new driver, and the net that it leaves is rerouted.
set wire_delay 0.15
proc retap {name tap target} {
    global wire_delay
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    set input [$tap findITerm A]
    set old_net [$input getNet]
    set behind [expr {$arrival - [get_property [get_pins [$tap getName]/A] arrival_max_rise]}]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    lassign [[[gate_input $pin] getInst] getLocation] gate_x gate_y
    lassign [[net_driver $old_net] getLocation] old_x old_y
    set old_span [microns [expr {abs($old_x - $gate_x) + abs($old_y - $gate_y)}]]

    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[regexp {^(memory_|schedule_delay_)} [$inst getName]]} continue
        set output [get_pins [$inst getName]/Y]
        set clocks [get_property $output clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
        lassign [$inst getLocation] x y
        set span [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        set predicted [expr {[get_property $output arrival_max_rise] + $behind + $wire_delay * ($span - $old_span)}]
        set score [expr {abs($predicted - $target) + 0.02 * $span}]
        if {$best eq "" || $score < $best_score} {
            set best [list $inst $predicted $x $y $span]
            set best_score $score
        }
    }
    if {$best eq ""} {
        puts "  $name: no net of $clock to move the tap to"
        return 0
    }
    lassign $best inst predicted x y span
    if {abs($predicted - $target) > abs($arrival - $target) - 5} {
        puts [format "  %s: no earlier net does better (best %s, %.1f ps predicted)" $name [$inst getName] $predicted]
        return 0
    }
    set new_net [[$inst findITerm Y] getNet]
    $input disconnect
    $input connect $new_net
    place_in_row $tap {*}[tap_location $x $y $gate_x $gate_y]
    if {[$old_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_net getWire]
    }
    puts [format "  %s: moves [$tap getName] to %s, %.0f um from the gate, %.1f ps predicted" $name [$new_net getName] $span $predicted]
    return 1
}

read_extraction $build/results/trim.spef
set worst [report_schedule "memory clocks on the trim stage's extraction"]

set delays 0
for {set round 1} {$round <= $rounds} {incr round} {
    set late {}
    set early {}
    foreach pin [memory_pins] {
        set name [get_full_name $pin]
        lassign [schedule_row $name] group target
        set error [expr {[get_property $pin arrival_max_rise] - $target}]
        if {$error > $aim} {
            lappend late $name
        } elseif {$error < -$aim} {
            lappend early $name
        }
    }
    set outside 0
    foreach name [concat $late $early] {
        set error [expr {[get_property [get_pins $name] arrival_max_rise] - [lindex [schedule_row $name] 1]}]
        if {abs($error) > $start} {
            incr outside
        }
    }
    if {!$outside} break
    puts "round $round: [llength $late] late and [llength $early] early memory clocks"

    eco_begin

    # Speed up a late pin
    # A delay buffer comes out where the pin is late by more than half its
    # step. A pin late by more than the tolerance has its clock gate sized up
    # a step, and once the gate is at its largest, its tap moves to an earlier
    # net. The gate drives the macro's 25 fF pin, and on r11 it took 106 ps of
    # the latest FIFO read clock. A pin nearer its schedule has its tap sized
    # up.
    foreach name $late {
        set input [gate_input [get_pins $name]]
        set target [lindex [schedule_row $name] 1]
        set error [expr {[get_property [get_pins $name] arrival_max_rise] - $target}]
        set buffer [delay_buffer_before $input]
        if {$buffer ne "" && $error > $delay_step / 2} {
            puts "  $name: removes [$buffer getName]"
            remove_delay_buffer $buffer
        } elseif {$error > $tolerance} {
            set gate [$input getInst]
            if {[lsearch $gate_sizes [[$gate getMaster] getName]] < [llength $gate_sizes] - 1} {
                resize_cell $name $gate $gate_sizes 1
            } else {
                retap $name [tap_before $input] $target
            }
        } else {
            resize_cell $name [tap_before $input] $tap_sizes 1
        }
    }

    # Slow down an early pin
    # A delay buffer goes in where the pin is early by more than half its
    # step. Otherwise the tap is sized down a step.
    foreach name $early {
        set input [gate_input [get_pins $name]]
        set error [expr {[get_property [get_pins $name] arrival_max_rise] - [lindex [schedule_row $name] 1]}]
        if {$error < -$delay_step / 2} {
            set gate [$input getInst]
            lassign [$gate getLocation] x y
            puts "  $name: adds a delay buffer"
            insert_buffer -buffer_cell $delay_buffer -load_pins [list [$gate getName]/CLK] \
                -location [list [microns $x] [microns [expr {$y - [dbu 0.27]}]]] -buffer_name schedule_delay_[incr delays]
            continue
        }
        resize_cell $name [tap_before $input] $tap_sizes -1
    }

    # Repair slew, then hold at both corners, on the moved clocks
    # From the second round on, the resizer would estimate from the global
    # routes that the first round's incremental routing left, which cover only
    # the nets it rerouted (RSZ-0074 on r19), so it estimates from placement.
    if {$round > 1} {
        estimate_parasitics -placement
    }
    repair_design

    # Time the hold repair on the last extraction again
    # On placement estimates the hold repair found 1,850 endpoints on r20's
    # trim database where its extraction has 22, and the second round of r20
    # added 1,835 buffers and left 4,137 routing violations at the macro pins.
    if {$round > 1} {
        read_extraction $build/results/schedule_round.spef
    }
    repair_timing -hold -hold_margin 10

    eco_finish schedule_$round

    # Extract the rerouted database in a session of its own
    # Extraction drops the router's patches, so it cannot run on the database
    # that this stage saves.
    connect_supplies
    write_db $build/schedule_round.odb
    exec env EXTRACT_STAGE=schedule_round openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
    read_extraction $build/results/schedule_round.spef
    set worst [report_schedule "memory clocks after round $round, extracted"]
}

# Name each group still outside the tolerance
set missed 0
dict for {group error} $worst {
    if {$error > $tolerance} {
        puts [format "schedule group %s not brought within %.0f ps: worst error %.1f ps" $group $tolerance $error]
        incr missed
    }
}
puts "schedule: $missed groups outside $tolerance ps after [expr {$round - 1}] rounds of edits"
report_checks -path_delay min -corner fast -format end -group_path_count 3

save_stage schedule
write_def $build/results/schedule.def
