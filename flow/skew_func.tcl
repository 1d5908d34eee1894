# Clock pin skew ECO, functional mode

source flow/common.tcl
source flow/eco_steps.tcl
source flow/route_retry.tcl
source flow/icg_liberty.tcl
use_icg_liberty $build
open_stage eco
set ::clock_tree_built 1

# Time the functional mode with 50 ps between clk_core and clk_fab
# The parasitics go in ahead of the constraints, because the port budgets
# pick their reference register while the SDC is read.
read_spef -corner slow $build/results/eco.spef
read_spef -corner fast $build/results/eco.spef
read_constraints
read_sdc constraints/func_pin_skew.sdc
foreach corner {slow fast} {
    puts "functional hold with the pin skew, before the ECO, $corner corner"
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}

eco_begin

# Bring the register groups of the schedule to their arrival
# The schedule stage corrects the memory clocks alone. A register group can
# sit early as a whole where its clock gate hangs high in the tree, as
# lane[0]'s pipeline gate did in r20 (288 to 314 ps against 320 ps). A delay
# buffer in front of the gate moves every register behind it, so one goes in
# where a shift of about 22 ps brings the group's worst error down. Its
# threshold voltage is then chosen on the timed arrivals: r20's LVT buffer
# moved the registers 25 ps where 19 ps would have centred them, and the
# group passed by 1.0 ps.
source constraints/clock_schedule.tcl
set tolerance 20.0
set delay_step 22.0
set delay_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}

proc clock_gate_of {pin} {
    while 1 {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

proc gate_errors {targets} {
    set errors {}
    foreach {pin intended} $targets {
        lappend errors [expr {[get_property $pin arrival_max_rise] - $intended}]
    }
    return [list [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

set gate_targets {}
set gate_cells {}
foreach {group clock patterns intended reason} $clock_schedule {
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} continue
            set gate [clock_gate_of $pin]
            if {$gate eq ""} continue
            dict set gate_cells [get_full_name $gate] $gate
            dict lappend gate_targets [get_full_name $gate] $pin $intended
        }
    }
}
set delays 0
dict for {gate targets} $gate_targets {
    lassign [gate_errors $targets] early late
    set worst [expr {max(-$early, $late)}]
    set moved [expr {max(-($early + $delay_step), $late + $delay_step)}]
    puts [format "%-40s %4d registers, error %+6.1f to %+6.1f ps" $gate [expr {[llength $targets] / 2}] $early $late]
    if {$worst <= $tolerance || $moved >= $worst} continue

    # Insert the buffer and keep its best threshold voltage
    set inst [sta::sta_to_db_inst [dict get $gate_cells $gate]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [lindex $delay_buffers 0] -load_pins [list $gate/CLK] \
        -location [list [microns $x] [microns [expr {$y - [dbu 0.27]}]]] -buffer_name register_delay_[incr delays]
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set best ""
    foreach master $delay_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        lassign [gate_errors $targets] early late
        set error [expr {max(-$early, $late)}]
        puts [format "  %s: %s gives %+6.1f to %+6.1f ps" $gate $master $early $late]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $master $error]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "  %s: adds %s, worst error %.1f ps" $gate [lindex $best 0] [lindex $best 1]]
}

# Repair hold
# The paths between clk_core and clk_fab have a tighter requirement than the
# flow's stages gave them, and a register group moved above holds its inputs
# for longer. The repair keeps setup at SS.
repair_timing -hold -hold_margin 10
report_worst_slack -max -digits 1

eco_finish skew_func

save_stage skew_func
write_def $build/results/skew_func.def
