# Block views for chip integration

set design queenfish_hre

proc fail_now {message} {
    puts "FAIL: $message"
    exit 1
}

proc step {text} {
    puts "[clock format [clock seconds] -format %T] $text"
}

# Resolve the paths, then work from the top of the checkout
foreach name {VIEWS_DATABASE VIEWS_GDS VIEWS_SPEF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "give $name (make views sets VIEWS_DATABASE, VIEWS_GDS, VIEWS_SPEF_DIR and VIEWS_DIR)"
    }
}
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set database [file normalize $::env(VIEWS_DATABASE)]
set spef_dir [file normalize $::env(VIEWS_SPEF_DIR)]
set views [file normalize [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "$root/build/views"}]]
cd $root

if {![file exists $database]} {
    fail_now "database $database is missing"
}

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
set top_layer $::env(MAX_ROUTING_LAYER)
set spef_view ${design}_nominal_rc.spef
set spef [file join $views $spef_view]

# Run each session in a process of its own
if {![info exists ::env(VIEWS_SESSION)]} {
    set corner_libraries {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
    dict for {corner variable} $corner_libraries {
        if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
            fail_now "$variable is empty or missing in $objects, so the $corner libraries are unknown"
        }
        foreach library $::env($variable) {
            if {![file exists $library]} {
                fail_now "$corner library $library is missing"
            }
        }
    }
    set gds [file normalize $::env(VIEWS_GDS)]
    set slow_spef [file join $spef_dir SS.spef]
    set fast_spef [file join $spef_dir FF.spef]
    set copies [list $database $design.odb $gds $design.gds $slow_spef $spef_view]
    foreach {source target} [list {*}$copies $fast_spef $spef_view] {
        if {![file exists $source] || [file size $source] == 0} {
            fail_now "$source is missing or empty, so $target cannot be written"
        }
    }
    foreach mode {func shift} {
        foreach name [list $mode.sdc ${mode}_pin_skew.sdc] {
            if {![file exists constraints/$name]} {
                fail_now "constraints/$name is missing"
            }
        }
    }

    # Compare the SS and FF extractions
    # The kit has one set of RC rules, so sign-off's SS.spef and FF.spef are
    # one extraction and only one SPEF is handed off, for both corners. Any
    # difference outside the header's date line stops the run, because the
    # single view would then be wrong for one of the corners.
    step "comparing $slow_spef with $fast_spef"
    set slow_channel [open $slow_spef]
    set fast_channel [open $fast_spef]
    fconfigure $slow_channel -translation binary
    fconfigure $fast_channel -translation binary
    set difference ""
    while {[gets $slow_channel slow_line] >= 0} {
        if {[gets $fast_channel fast_line] < 0} {
            set difference "FF.spef ends within the header"
            break
        }
        if {[string match {\*DATE *} $slow_line] && [string match {\*DATE *} $fast_line]} continue
        if {$slow_line ne $fast_line} {
            set difference "header line '$slow_line' differs from '$fast_line'"
            break
        }
        if {[string trim $slow_line] eq ""} break
    }
    while {$difference eq ""} {
        set offset [tell $slow_channel]
        set slow_block [read $slow_channel 4194304]
        set fast_block [read $fast_channel 4194304]
        if {$slow_block ne $fast_block} {
            set difference "the files differ within the 4 MB from byte $offset"
        }
        if {$slow_block eq ""} break
    }
    close $slow_channel
    close $fast_channel
    if {$difference ne ""} {
        fail_now "SS.spef and FF.spef are not one extraction, so $spef_view cannot stand for both corners: $difference"
    }
    step "SS.spef and FF.spef are one extraction apart from the header date, so $spef_view serves both corners"

    # Clear the earlier views, so that a failed run leaves none from another database
    set names [list $design.odb $design.gds $design.lef ${design}_slow.lib ${design}_fast.lib \
        $design.v ${design}_pg.v $spef_view ${design}_func.sdc ${design}_shift.sdc]
    file mkdir $views
    foreach name $names {
        file delete [file join $views $name]
    }

    set ::env(VIEWS_DATABASE) $database
    set ::env(VIEWS_SPEF_DIR) $spef_dir
    set ::env(VIEWS_DIR) $views
    set threads [ord::thread_count]
    step "database $database, views in $views, $threads threads"

    # Copy the database, the GDS and the parasitics
    foreach {source target} $copies {
        file copy -force $source [file join $views $target]
        if {[file size [file join $views $target]] != [file size $source]} {
            fail_now "the copy of $source in $target is incomplete"
        }
        step "$target copied from $source"
    }

    # Write the other views, one session each
    foreach session {physical slow fast func shift} {
        puts "== $session"
        set start [clock seconds]
        set ::env(VIEWS_SESSION) $session
        set channel [open "|openroad -no_init -exit -threads $threads $script 2>@1" r]
        while {[gets $channel line] >= 0} {
            if {![regexp {^(OpenROAD |Features |This program |Components |\[INFO (ORD|ODB))} $line]} {
                puts $line
            }
        }
        if {[catch {close $channel}]} {
            fail_now "the $session session stopped"
        }
        step "$session session done in [expr {[clock seconds] - $start}] s"
    }

    # Compare the pins of the two timing models
    foreach corner {slow fast} {
        set file [open [file join $views ${design}_$corner.lib]]
        set text [read $file]
        close $file
        set pins($corner) [lsort [regexp -all -inline {pin\("[^"]+"\)} $text]]
        set tree_paths [llength [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;} $text]]
        if {$tree_paths != 6} {
            fail_now "the $corner model has $tree_paths clock tree path groups, not 6"
        }
    }
    if {$pins(slow) ne $pins(fast)} {
        fail_now "the slow and fast models have different pins"
    }
    step "slow and fast models both have [llength $pins(slow)] pins"

    # List the views
    puts [format "%-28s %14s" view bytes]
    foreach name $names {
        set path [file join $views $name]
        if {![file exists $path] || [file size $path] == 0} {
            fail_now "$name was not written"
        }
        puts [format "%-28s %14d" $name [file size $path]]
    }
    step "views written to $views"
    exit 0
}
set session $::env(VIEWS_SESSION)

# Physical views
if {$session eq "physical"} {
    read_db $database
    set block [ord::get_db_block]
    set ports [llength [$block getBTerms]]
    step "database read, $ports ports"

    # Write the abstract
    # Every layer the block uses is blocked over the extent of its shapes, so
    # the top-level router reaches the block only at its pins and crosses it
    # above the top layer.
    set lef [file join $views $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set text [read $file]
    close $file
    set lef_pins [llength [regexp -all -inline -line {^\s*PIN\s+\S+} $text]]
    set layers [lsort -unique [lmap line [regexp -all -inline -line {^\s*LAYER\s+\S+} $text] {lindex $line 1}]]
    step "abstract written, $lef_pins pins, layers [join $layers {, }]"
    if {$lef_pins != $ports} {
        fail_now "the abstract has $lef_pins pins for $ports ports"
    }
    set tech [ord::get_db_tech]
    set top_number [[$tech findLayer $top_layer] getNumber]
    foreach layer $layers {
        if {[[$tech findLayer $layer] getNumber] > $top_number} {
            fail_now "the abstract uses $layer, above the top layer $top_layer"
        }
    }

    # Find the physical-only masters
    # Fillers, taps and decaps have no signal pin, and no liberty is loaded
    # here, so the master's type and pins decide.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH} || [string match ENDCAP* $type] || (!$signal && ![$master isBlock])} {
                lappend physical [$master getName]
            }
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical} {
            incr removed
        }
    }
    step "$removed physical-only instances of [llength [$block getInsts]] left out of the netlists"

    # Write the netlists
    write_verilog -remove_cells $physical [file join $views $design.v]
    write_verilog -include_pwr_gnd -remove_cells $physical [file join $views ${design}_pg.v]
    step "netlists written"
    exit 0
}

source $::env(PLATFORM_TCL)
suppress_message STA 1140
suppress_message STA 1111

# Constraints of one mode, as handed off
# Each port budget refers to the register nearest the mean clock arrival,
# which is chosen while the SDC is read. Both corners' libraries and the
# parasitics are therefore read first, so that the choice is made on the
# extracted clock trees and suits the slow and the fast corner alike.
if {$session in {func shift}} {
    set mode $session
    define_corners slow fast
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $library
    }
    read_db $database
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    step "database, libraries and parasitics of both corners read"

    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    read_sdc constraints/${mode}_pin_skew.sdc
    set written [file join $views ${design}_$mode.sdc.body]
    write_sdc -no_timestamp $written
    step "$mode constraints read and written"

    # Add the header and the units
    # write_sdc gives every figure in ps and fF but does not set the units.
    set file [open $written]
    set body [read $file]
    close $file
    file delete $written
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $body]]
    set file [open [file join $views ${design}_$mode.sdc] w]
    puts $file "# Queenfish-HRE $mode mode, as handed off"
    puts $file "# Generated by scripts/write_views.tcl (OpenSTA write_sdc) from constraints/$mode.sdc"
    puts $file "# and constraints/${mode}_pin_skew.sdc"
    puts $file "# on [file tail $database]. Port budgets refer to the register clock pins that"
    puts $file "# were nearest the mean clock arrival at the slow and the fast corner."
    puts $file ""
    puts $file "set_units -time ps -capacitance fF"
    puts -nonewline $file $body

    # Append the clock schedule as comments
    if {$mode eq "func"} {
        source constraints/clock_schedule.tcl
        puts $file ""
        puts $file "###############################################################################"
        puts $file "# Clock schedule"
        puts $file "###############################################################################"
        puts $file "# The block's clock trees were built to these arrivals at the slow corner."
        puts $file "# They are the clock tree synthesis target, not a constraint, and nothing in"
        puts $file "# this file applies them."
        puts $file "#"
        puts $file "# Nominal register arrival: $clock_nominal ps"
        puts $file "#"
        puts $file [format "# %-17s %-9s %-14s %s" group clock "arrival (ps)" "clock pins"]
        foreach {group clock patterns intended reason} $clock_schedule {
            puts $file [format "# %-17s %-9s %-14s %s" $group $clock $intended [join $patterns " "]]
            puts -nonewline $file [regsub -all {(.{1,70})(?:\s+|$)} [string trim $reason] "#     \\1\n"]
        }
    }
    close $file
    step "[llength $references] reference pins in ${design}_$mode.sdc"
    exit 0
}

# Timing model of one corner
set corner $session
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
step "database and [llength $libraries] $corner libraries read"

read_spef $spef
step "parasitics read from $spef"

# Read the functional constraints without the port drivers
# The model would count the input ports' driving cells into its arcs, the
# clock ports' into every one. OpenSTA keeps a driving cell through a later
# set_drive or set_input_transition, so set_driving_cell is skipped while the
# SDC is read, which leaves every input port ideal.
set ::clock_tree_built 1
set undriven 0
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
    incr ::undriven [llength [lindex $args end]]
}
read_sdc constraints/func.sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
step "functional constraints read, driving cell left off $undriven ports"

# Count the derates and drivers left in the constraints
proc count_constraints {file} {
    write_sdc -no_timestamp $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    return [list [regexp -all -line {^set_timing_derate } $text] [regexp -all -line {^set_driving_cell } $text]]
}
set constraints_file [file join $views ${design}_$corner.constraints.sdc]
lassign [count_constraints $constraints_file] derates drivers
step "constraints hold $derates timing derates and $drivers driving cells"

# Remove the derates
# The clock tree figures are taken under the arcs' conditions, without derate
# and with the clock pins undriven, so that a top level applying its own OCV
# and its own clock drivers counts neither twice. write_timing_model gives the
# same arcs with the derates as without them.
unset_timing_derate
lassign [count_constraints $constraints_file] derates drivers
step "derates reset, $derates timing derates and $drivers driving cells left"
if {$derates || $drivers} {
    fail_now "the model's constraints still hold $derates timing derates and $drivers driving cells"
}

# Write the model
# The model carries no derate and no clock uncertainty, so the top level must
# apply its own to the block's arcs.
set model [file join $views ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $model
step "$corner model written"

# Find the port flops by timing fan-in and fan-out of the interface ports
# Reset and scan ports are left out, as in the clock checks.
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

# Measure the insertion delay to the port flops
# The minimum is the earliest early arrival and the maximum the latest late
# arrival. The fall figures time the falling clock edge from its own time at
# the pin.
set tree_paths {}
puts [format "%-9s %6s %9s %9s %9s %9s" clock flops "min rise" "max rise" "min fall" "max fall"]
foreach clock {clk_core clk_fab clk_link} {
    set pins [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "name == CLK"]
    foreach pin $memory_pins {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
            lappend pins $pin
        }
    }
    set port [sta::get_port_pin_error port [get_ports $clock]]
    set port_arrivals {}
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
        dict set port_arrivals $property [get_property $port $property]
    }
    set early_rises {}
    set late_rises {}
    set early_falls {}
    set late_falls {}
    foreach pin $pins {
        if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
        foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} list {early_rises late_rises early_falls late_falls} {
            lappend $list [expr {[get_property $pin $property] - [dict get $port_arrivals $property]}]
        }
    }
    if {![llength $late_rises]} {
        fail_now "$clock reaches no port flop, so its clock tree path is unknown"
    }
    set figures [list [tcl::mathfunc::min {*}$early_rises] [tcl::mathfunc::max {*}$late_rises] \
        [tcl::mathfunc::min {*}$early_falls] [tcl::mathfunc::max {*}$late_falls]]
    dict set tree_paths $clock $figures
    puts [format "%-9s %6d %9.2f %9.2f %9.2f %9.2f" $clock [llength $late_rises] {*}$figures]
}

# Put the figures on the clock pins
# write_timing_model writes clock tree path groups of its own, which do not
# come from the port flops. They are replaced, and added where it wrote none.
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set output {}
set clock_pin ""
set depth 0
set group {}
set replaced {}
foreach line $lines {
    set opening [regexp -all "\{" $line]
    set closing [regexp -all "\}" $line]
    if {[regexp {^\s*pin\("(clk_core|clk_fab|clk_link)"\)\s*\{} $line -> name]} {
        set clock_pin $name
        set pin_depth $depth
    }
    if {$clock_pin ne "" && [llength $group] == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set group_depth $depth
    }
    set depth [expr {$depth + $opening - $closing}]
    if {[info exists group_depth]} {
        lappend group $line
        if {$depth == $group_depth} {
            set text [join $group "\n"]
            if {[regexp {timing_type : (min|max)_clock_tree_path;} $text -> side]} {
                regexp {cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\)} $text -> rise
                dict set replaced $clock_pin $side $rise
            } else {
                lappend output {*}$group
            }
            set group {}
            unset group_depth
        }
        continue
    }
    if {$clock_pin ne "" && $depth == $pin_depth} {
        lassign [dict get $tree_paths $clock_pin] min_rise max_rise min_fall max_fall
        foreach {side rise fall} [list min $min_rise $min_fall max $max_rise $max_fall] {
            lappend output "      timing() \{" \
                "        timing_sense : positive_unate;" \
                "        timing_type : ${side}_clock_tree_path;" \
                "        cell_rise(scalar) \{" \
                "          values(\"[format %.2f $rise]\");" \
                "        \}" \
                "        cell_fall(scalar) \{" \
                "          values(\"[format %.2f $fall]\");" \
                "        \}" \
                "      \}"
        }
        set clock_pin ""
    }
    lappend output $line
}
set text [join $output "\n"]
set generator "Generated by scripts/write_views.tcl (OpenSTA write_timing_model, port flop clock tree paths) from [file tail $database]"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$generator\";" text]} {
    fail_now "the model has no comment attribute to name its generator"
}
set file [open $model w]
puts -nonewline $file "/* $generator */\n$text"
close $file
dict for {clock sides} $replaced {
    step "$clock clock tree path rise figures from write_timing_model: [join [lmap {side value} $sides {format "%s %s" $side $value}] {, }]"
}
step "port flop clock tree paths put on [dict size $tree_paths] clock pins"
exit 0
