# Hand-off view read-back

set design queenfish_hre
set slack_tolerance 5.0
set tree_tolerance 0.1
set spef_view ${design}_nominal_rc.spef

proc fail_now {message} {
    puts "FAIL: $message"
    exit 1
}

proc step {text} {
    puts "[clock format [clock seconds] -format %T] $text"
}

# Resolve the paths, then work from the top of the checkout
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
foreach name {VIEWS_DATABASE VIEWS_SPEF_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail_now "give an existing path in $name"
    }
}
set database [file normalize $::env(VIEWS_DATABASE)]
set spef_dir [file normalize $::env(VIEWS_SPEF_DIR)]
set views [file normalize [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "$root/build/views"}]]
set work [file join $views check]
cd $root

# Read the flow's variables next to the database
set objects [file join [file dirname $database] objects vars.tcl]
if {![file exists $objects]} {
    fail_now "$objects is missing, so the libraries and the kit are unknown"
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source $objects

# Time the registers behind clock gates in shift mode too
source [file join [file dirname [file normalize [info script]]] .. flow icg_liberty.tcl]
use_icg_liberty [file dirname $database]

if {![info exists ::env(CHECK_SESSION)]} {
    set names [list $design.gds $design.lef ${design}_slow.lib ${design}_fast.lib $design.v \
        $spef_view ${design}_func.sdc ${design}_shift.sdc]
    foreach name $names {
        if {![file exists [file join $views $name]]} {
            fail_now "$name is missing in $views"
        }
    }
    if {![info exists ::env(PYTHON_EXE)]} {
        fail_now "PYTHON_EXE is not set, so the GDS cannot be opened"
    }
    file mkdir $work
    set threads [ord::thread_count]
    set ::env(VIEWS_DIR) $views
    step "views in $views, reference from $database, $threads threads"

    # Run one session and keep its result lines
    proc run_session {command session} {
        global script
        set ::env(CHECK_SESSION) $session
        set results {}
        set channel [open "|$command $script 2>@1" r]
        while {[gets $channel line] >= 0} {
            if {[regexp {^result (.*)$} $line -> result]} {
                lappend results $result
            } elseif {![regexp {^(OpenROAD |Features |This program |Components |\[INFO (ORD|ODB))} $line]} {
                puts $line
            }
        }
        if {[catch {close $channel}]} {
            fail_now "the $session session stopped"
        }
        return $results
    }

    # Run or read a reference script
    # The status is not used, and figures missing from the output fail below.
    proc reference {name variable settings} {
        global work
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            if {![file exists $::env($variable)]} {
                fail_now "$variable names $::env($variable), which is missing"
            }
            step "reference figures of $name read from $::env($variable)"
            set file [open $::env($variable)]
        } else {
            step "running scripts/$name.tcl for the reference figures"
            set log [file join $work reference_$name.log]
            catch {exec env {*}$settings openroad -no_init -exit scripts/$name.tcl > $log 2>@1}
            set file [open $log]
        }
        set text [read $file]
        close $file
        return $text
    }

    set failures 0
    proc item {ok text} {
        global failures
        puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
        if {!$ok} {
            incr failures
        }
    }

    # Read the abstract and the models around a one-instance top
    set sizes {}
    set trees {}
    foreach corner {slow fast} {
        puts "== wrapper, $corner model"
        foreach result [run_session "openroad -no_init -exit -threads $threads" wrapper_$corner] {
            switch [lindex $result 0] {
                size {dict set sizes $corner [lrange $result 1 end]}
                tree {dict set trees $corner [lindex $result 1] [lrange $result 2 end]}
                check {item {*}[lrange $result 1 end]}
            }
        }
    }

    # Measure the port flop clock arrivals on the netlist and parasitics
    set port_flops {}
    foreach corner {slow fast} {
        puts "== clock tree paths, $corner corner"
        foreach result [run_session "sta -no_init -no_splash -exit -threads $threads" tree_$corner] {
            switch [lindex $result 0] {
                arrivals {dict set port_flops $corner [lindex $result 1] [lrange $result 2 end]}
                check {item {*}[lrange $result 1 end]}
            }
        }
    }

    # Time each mode on the netlist and parasitics
    set slacks {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            puts "== $mode constraints, $corner corner"
            foreach result [run_session "sta -no_init -no_splash -exit -threads $threads" sdc_${mode}_$corner] {
                switch [lindex $result 0] {
                    slack {dict set slacks [lrange $result 1 4] [lindex $result 5]}
                    check {item {*}[lrange $result 1 end]}
                }
            }
        }
    }

    # Open the GDS
    puts "== GDS"
    set code {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
box = tops[0].dbbox()
print("result gds", len(tops), tops[0].name, box.left, box.bottom, box.right, box.top)
    }
    if {[catch {exec $::env(PYTHON_EXE) -c $code [file join $views $design.gds] 2>@1} output]} {
        fail_now "KLayout could not read the GDS: $output"
    }
    set gds_result ""
    foreach line [split $output "\n"] {
        if {[regexp {^result (.*)$} $line -> gds_result]} break
    }
    if {$gds_result eq ""} {
        fail_now "KLayout did not report the GDS"
    }
    lassign $gds_result - tops top left bottom right upper
    lassign [dict get $sizes slow] width height
    set gds_width [expr {$right - $left}]
    set gds_height [expr {$upper - $bottom}]
    puts [format "GDS top cell %s of %d, box (%.3f %.3f) to (%.3f %.3f) um" $top $tops $left $bottom $right $upper]
    item [expr {$tops == 1 && $top eq $design}] "GDS has the one top cell $top"
    item [expr {abs($left) < 0.001 && abs($bottom) < 0.001 && abs($gds_width - $width) < 0.001 && abs($gds_height - $height) < 0.001}] \
        [format "GDS box %.3f x %.3f um against the abstract's %.3f x %.3f um" $gds_width $gds_height $width $height]

    # Compare the slack with the reference
    set text [reference report_slack CHECK_SLACK_LOG [list SLACK_DATABASE=$database SLACK_SPEF_DIR=$spef_dir]]
    set reference_slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {^(func|shift)\s+(slow|fast)\s+(.+?)\s+(setup|hold)\s+(-?[0-9.]+)\s+} $line -> mode corner group check worst]} {
            dict set reference_slacks [list $mode $corner $group $check] $worst
        }
    }
    puts "\n-- worst slack against report_slack (ps)"
    puts [format "%-6s %-6s %-10s %-6s %10s %10s %8s" mode corner group check views reference difference]
    if {![dict size $slacks]} {
        item 0 "no slack was found on the views"
    }
    set slacks_over 0
    foreach key [lsort [dict keys $slacks]] {
        set value [dict get $slacks $key]
        if {![dict exists $reference_slacks $key]} {
            puts [format "%-6s %-6s %-10s %-6s %10.1f %10s %8s" {*}$key $value - -]
            item 0 "[join $key { }] has no reference figure"
            continue
        }
        set expected [dict get $reference_slacks $key]
        set difference [expr {$value - $expected}]
        puts [format "%-6s %-6s %-10s %-6s %10.1f %10.1f %+8.1f" {*}$key $value $expected $difference]
        if {abs($difference) > $slack_tolerance} {
            item 0 [format "%s differs by %+.1f ps (at most %.0f ps)" [join $key { }] $difference $slack_tolerance]
            incr slacks_over
        }
    }
    puts "[dict size $slacks] worst slacks compared, $slacks_over over $slack_tolerance ps"
    foreach key [dict keys $reference_slacks] {
        if {![dict exists $slacks $key]} {
            item 0 "[join $key { }] is in the reference but was not timed on the views"
        }
    }

    # Compare the clock tree paths with the port flop arrivals
    puts "\n-- clock tree paths against the port flop arrivals without derate (ps)"
    puts [format "%-6s %-9s %-4s %-4s %10s %10s %8s" corner clock side edge model reference difference]
    set trees_compared 0
    set trees_over 0
    foreach corner {slow fast} {
        foreach clock {clk_core clk_fab clk_link} {
            if {![dict exists $port_flops $corner $clock]} {
                item 0 "the netlist gave no port flop arrivals for $clock at the $corner corner"
                continue
            }
            if {![dict exists $trees $corner $clock]} {
                item 0 "the $corner model gave no clock tree path for $clock"
                continue
            }
            foreach {side edge} {min rise max rise min fall max fall} model [dict get $trees $corner $clock] \
                expected [lrange [dict get $port_flops $corner $clock] 1 end] {
                set difference [expr {$model - $expected}]
                puts [format "%-6s %-9s %-4s %-4s %10.2f %10.2f %+8.2f" $corner $clock $side $edge $model $expected $difference]
                if {abs($difference) > $tree_tolerance} {
                    item 0 [format "%s %s %s %s clock tree path differs by %+.2f ps (at most %.1f ps)" \
                        $corner $clock $side $edge $difference $tree_tolerance]
                    incr trees_over
                }
                incr trees_compared
            }
        }
    }
    puts "$trees_compared clock tree path figures compared, $trees_over over $tree_tolerance ps"

    puts [expr {$failures ? "FAIL: $failures items" : "PASS"}]
    exit [expr {$failures ? 1 : 0}]
}
set session $::env(CHECK_SESSION)

proc result {args} {
    puts "result [join $args { }]"
}

proc check {ok text} {
    result check [expr {$ok ? 1 : 0}] [list $text]
}

# Block in a one-instance top
if {[regexp {^wrapper_(slow|fast)$} $session -> corner]} {
    read_lef $::env(TECH_LEF)
    read_lef [file join $views $design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail_now "the abstract has no macro $design"
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    result size $width $height

    # Collect the signal pins and their buses
    set lef_pins {}
    set supply_pins {}
    set buses {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins $name
            continue
        }
        lappend lef_pins $name
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
            set high [expr {[dict exists $buses $bus] ? max($index, [lindex [dict get $buses $bus] 1]) : $index}]
            dict set buses $bus [list $direction $high]
        } else {
            dict set buses $name [list $direction ""]
        }
    }
    step "abstract $design read, [format %.3f $width] x [format %.3f $height] um, [llength $lef_pins] signal pins"

    # Write the top
    file mkdir $work
    set top_file [file join $work wrapper_$corner.v]
    set file [open $top_file w]
    puts $file "module ${design}_top ([join [dict keys $buses] {, }]);"
    dict for {name info} $buses {
        lassign $info direction high
        puts $file [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
    }
    puts $file "  $design block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file

    # Read the model and link the top
    set model [file join $views ${design}_$corner.lib]
    read_liberty $model
    read_verilog $top_file
    link_design ${design}_top
    set model_pins [lsort [lmap pin [get_pins block/*] {string range [get_full_name $pin] 6 end}]]
    set connected 0
    foreach iterm [[lindex [[ord::get_db_block] getInsts] 0] getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            incr connected
        }
    }
    step "model read and top linked, [llength $model_pins] model pins, $connected connected"
    # write_timing_model gives the supplies as plain input pins, not pg_pin groups
    check [expr {$model_pins eq [lsort [concat $lef_pins $supply_pins]]}] \
        "$corner model pins match the abstract's [llength $lef_pins] signal and [llength $supply_pins] supply pins"
    check [expr {$connected == [llength $lef_pins]}] "$connected of [llength $lef_pins] pins connected in the top"

    # Define the clocks at the top
    create_clock -name clk_core -period 1250 [get_ports clk_core]
    create_clock -name clk_fab -period 2500 [get_ports clk_fab]
    create_clock -name clk_link -period 2000 [get_ports clk_link]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk_core [get_ports site_* -filter "direction == input"]
    set_output_delay 0 -clock clk_core [get_ports site_* -filter "direction == output"]

    # Count the model's timing arcs
    set roles {}
    foreach edge [concat {*}[get_timing_edges -of_objects [get_cells block]]] {
        dict incr roles [$edge role]
    }
    dict for {role count} $roles {
        puts [format "  %-24s %6d" $role $count]
    }
    foreach role {setup hold "Reg Clk to Q"} {
        check [dict exists $roles $role] "$corner model has [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}] $role arcs"
    }
    report_checks -path_delay max -from [get_ports site_* -filter "direction == input"] -digits 1
    report_checks -path_delay max -to [get_ports site_* -filter "direction == output"] -digits 1

    # Read the internal clock latency back
    # The model's clock tree paths are the internal latency of each edge.
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 2
    set text [sta::redirect_string_end]
    puts [string trim $text]
    foreach section [lrange [split [regsub -all -line {^Clock } $text "\x01"] "\x01"] 1 end] {
        set clock [lindex $section 0]
        if {[regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency\n} $section -> rise_low rise_high] &&
            [regexp {fall -> fall.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency\n} $section -> fall_low fall_high]} {
            result tree $clock $rise_low $rise_high $fall_low $fall_high
        }
    }
    exit 0
}

# Constraints of one mode on the netlist and parasitics
if {[regexp {^sdc_(func|shift)_(slow|fast)$} $session -> mode corner]} {
    suppress_msg 1140 1111 1212
    foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
        read_liberty $library
    }
    read_verilog [file join $views $design.v]
    link_design $design
    read_spef [file join $views $spef_view]
    read_sdc [file join $views ${design}_$mode.sdc]
    step "netlist, $corner parasitics and $mode constraints read"
    report_parasitic_annotation

    # Report each group's worst slack
    set groups [lmap clock [get_clocks *] {get_name $clock}]
    lappend groups "path delay"
    foreach check {max min} {
        foreach group $groups {
            set paths [find_timing_paths -path_delay $check -path_group [list $group] -sort_by_slack -group_path_count 1]
            if {![llength $paths]} continue
            set worst [get_property [lindex $paths 0] slack]
            result slack $mode $corner [list $group] [dict get {max setup min hold} $check] $worst
        }
    }
    step "$mode worst slack found at the $corner corner"
    exit 0
}

# Port flop clock arrivals on the netlist and parasitics
if {[regexp {^tree_(slow|fast)$} $session -> corner]} {
    suppress_msg 1140 1111 1212
    foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
        read_liberty $library
    }
    read_verilog [file join $views $design.v]
    link_design $design
    read_spef [file join $views $spef_view]

    # Read the functional constraints without a driver on the clock pins
    # OpenSTA has no command that removes a driving cell, so set_driving_cell
    # drops the clock ports while the SDC is read.
    set clock_ports {clk_core clk_fab clk_link}
    rename ::set_driving_cell ::check_set_driving_cell
    proc ::set_driving_cell {args} {
        set ports {}
        foreach port [lindex $args end] {
            if {[get_name $port] ni $::clock_ports} {
                lappend ports $port
            }
        }
        if {[llength $ports]} {
            ::check_set_driving_cell {*}[lrange $args 0 end-1] $ports
        }
    }
    read_sdc [file join $views ${design}_func.sdc]
    rename ::set_driving_cell {}
    rename ::check_set_driving_cell ::set_driving_cell
    unset_timing_derate
    step "netlist, parasitics and func constraints read at the $corner corner, derates reset"

    # Confirm that no derate and no clock pin driver remain
    set written [file join $work tree_$corner.sdc]
    write_sdc -no_timestamp $written
    set file [open $written]
    set text [read $file]
    close $file
    file delete $written
    set derates [regexp -all -line {^set_timing_derate } $text]
    set drivers [regexp -all -line {^set_driving_cell .*[\{ ]clk_(core|fab|link)[\} ]} $text]
    set port_drivers [regexp -all -line {^set_driving_cell } $text]
    check [expr {$derates == 0}] "$derates timing derates left at the $corner corner"
    check [expr {$drivers == 0 && $port_drivers > 0}] "$drivers driving cells on the clock pins, $port_drivers on other inputs at the $corner corner"

    # Find the port flops by timing fan-in and fan-out of the interface ports
    set port_cells {}
    set interface_inputs [get_ports -quiet {site_* result_* link_* ahb_*} -filter "direction == input"]
    set interface_outputs [get_ports -quiet {site_* result_* link_* ahb_*} -filter "direction == output"]
    foreach path [find_timing_paths -from $interface_inputs -group_path_count 1000000 -endpoint_path_count 1] {
        dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to $interface_outputs -group_path_count 1000000 -endpoint_path_count 1] {
        dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
    }
    set memory_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64"] -filter "name == rclk || name == wclk"]
    step "[dict size $port_cells] port flops traced"

    # Take the earliest early and the latest late arrival of each edge
    puts [format "%-9s %6s %9s %9s %9s %9s" clock flops "min rise" "max rise" "min fall" "max fall"]
    foreach clock $clock_ports {
        set pins [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "name == CLK"]
        foreach pin $memory_pins {
            if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
                lappend pins $pin
            }
        }
        set port [sta::get_port_pin_error port [get_ports $clock]]
        set arrivals {}
        foreach pin $pins {
            if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
            foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
                dict lappend arrivals $property [expr {[get_property $pin $property] - [get_property $port $property]}]
            }
        }
        if {![dict size $arrivals]} {
            puts "$clock reaches no port flop"
            continue
        }
        set figures [list [tcl::mathfunc::min {*}[dict get $arrivals arrival_min_rise]] \
            [tcl::mathfunc::max {*}[dict get $arrivals arrival_max_rise]] \
            [tcl::mathfunc::min {*}[dict get $arrivals arrival_min_fall]] \
            [tcl::mathfunc::max {*}[dict get $arrivals arrival_max_fall]]]
        set count [llength [dict get $arrivals arrival_max_rise]]
        puts [format "%-9s %6d %9.2f %9.2f %9.2f %9.2f" $clock $count {*}$figures]
        result arrivals $clock $count {*}$figures
    }
    exit 0
}

fail_now "unknown session $session"
