# Clock trim ECO

source flow/common.tcl
source flow/eco_steps.tcl
source flow/route_retry.tcl
open_stage droute
set ::clock_tree_built 1
set block [ord::get_db_block]
read_constraints
source constraints/clock_schedule.tcl

# Time the functional mode on the extracted wires
read_spef -corner slow $build/results/droute.spef
read_spef -corner fast $build/results/droute.spef

proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "name == CLK"] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / max($count, 1)}]
}

proc memory_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "name == rclk || name == wclk"]
}

proc scheduled_arrival {pin} {
    global clock_schedule
    foreach {group clock patterns arrival reason} $clock_schedule {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return $arrival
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

proc report_memory_clocks {} {
    foreach pin [memory_pins] {
        set name [get_full_name $pin]
        puts [format "%-42s arrival %.1f ps for %.1f" $name [get_property $pin arrival_max_rise] [scheduled_arrival $name]]
    }
}

eco_begin

# Delay the clk_core root to the nominal arrival
# Extracted, the clk_core tree comes 25 to 35 ps earlier than the clock
# stage's estimate, and in r09 its port flops fell just under the 300 ps
# window. Buffers go between the clock pin and the tree as at the clock stage.
set delay_buffer BUFx2_ASAP7_75t_L
set port [$block findBTerm clk_core]
set count 0
puts [format "clk_core mean register arrival %.1f ps before the trim" [mean_arrival clk_core]]
while {[mean_arrival clk_core] < $clock_nominal - 8 && $count < 4} {
    set location [list [microns [[$port getBBox] xCenter]] [microns [expr {[[$port getBBox] yCenter] - [dbu 3.0]}]]]
    insert_buffer -buffer_cell $delay_buffer -net [[$port getNet] getName] -location $location -buffer_name clk_core_trim_$count
    incr count
}
puts [format "clk_core root trim buffers %d, mean register arrival %.1f ps" $count [mean_arrival clk_core]]

# Bring each memory clock to its scheduled arrival
# A gate more than 10 ps early gets delay buffers in front, as at the clock
# stage. A gate more than 12 ps late gets a stronger tap buffer, whose output
# carries the long wire to the gate.
puts "memory clocks before the trim"
report_memory_clocks
set memory_delay_buffer BUFx2_ASAP7_75t_L
set strong_tap [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set delays 0
foreach pin [memory_pins] {
    set name [get_full_name $pin]
    set target [scheduled_arrival $name]
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set clock_input [[sta::sta_to_db_inst $gate] findITerm CLK]
    if {[get_property $pin arrival_max_rise] > $target + 12} {
        set inst [net_driver [$clock_input getNet]]
        while {![string match memory_tap_* [$inst getName]]} {
            set inst [net_driver [[$inst findITerm A] getNet]]
        }
        $inst swapMaster $strong_tap
        puts "[$inst getName] upsized for $name"
        continue
    }
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    for {set count 0} {$count < 6 && [get_property $pin arrival_max_rise] < $target - 10} {incr count} {
        insert_buffer -buffer_cell $memory_delay_buffer -load_pins [list [get_full_name $gate]/CLK] \
            -location [list [microns $x] [microns [expr {$y - [dbu 0.27]}]]] -buffer_name memory_trim_[incr delays]
    }
}
puts "memory clocks after the trim"
report_memory_clocks

# Repair slew, then hold at both corners
repair_design
repair_timing -hold -hold_margin 10

eco_finish trim

save_stage trim
write_def $build/results/trim.def
