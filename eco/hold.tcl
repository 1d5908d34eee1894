# Clock leaves of the new flops, and hold of the last functional endpoints at FF

source flow/common.tcl
source eco/eco_route.tcl

# Read the fast corner alone, as sign-off times it
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
source $::env(PLATFORM_TCL)
suppress_message STA 1140
suppress_message STA 1111
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "repair"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "hold"}]
read_db $build/$input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
read_spef $build/results/$input.spef
read_constraints
read_sdc constraints/func_pin_skew.sdc
report_checks -path_delay min -format end -group_path_count 5

# Free the rows and hold every cell where it is
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Give the new flops of each clock leaf a leaf buffer of their own
# The patch step hangs each new flop on the clock net of its nearest peer, and
# 155 of them on a few leaves drove the clock slew at their pins to 116 ps at
# TT, against 60 ps. A sibling of the leaf buffer, fed from the same parent
# net, takes them over, so that their clock comes as early as their peers'.
set file [open $build/reports/patch_cells.txt]
set leaves {}
foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net_name [[[$inst findITerm CLK] getNet] getName]
    if {[string match clknet_eco_* $net_name]} continue
    dict lappend leaves $net_name $inst
}
close $file
set index [llength [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clkbuf_eco_*]]
dict for {net_name flops} $leaves {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "clock net $net_name of [llength $flops] new flops has no buffer driving it"
    }
    set parent [[$driver findITerm A] getNet]
    set leaf [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_$index]
    set leaf_net [odb::dbNet_create $block clknet_eco_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $parent
    [$leaf findITerm Y] connect $leaf_net
    set xs 0
    set ys 0
    foreach flop $flops {
        set iterm [$flop findITerm CLK]
        $iterm disconnect
        $iterm connect $leaf_net
        set box [$flop getBBox]
        incr xs [$box xMin]
        incr ys [$box yMin]
    }
    $leaf setLocation [expr {$xs / [llength $flops]}] [expr {$ys / [llength $flops]}]
    $leaf setPlacementStatus PLACED
    puts "clock leaf $net_name: [llength $flops] new flops moved to clkbuf_eco_$index ([[$driver getMaster] getName])"
    incr index
}

# Find the endpoints short of the margin
# A start cell's input net is held by the repair step, which mends only the
# nets that the patch changed. A shared reset gate that lost loads to the
# patch got faster and left two clk_core flags 3.4 ps short in sign-off, and
# the new leaves move the clock of the new flops, whose scan outputs feed
# start flops. The new clock nets have no parasitics yet and are timed as
# ideal wires, which clocks the new flops early, so the margin errs towards
# hold.
set margin 5.0
set endpoints {}
set shortfalls {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    lappend endpoints $pin
    lappend shortfalls [expr {$margin - [get_property $path slack]}]
    puts [format "endpoint %-60s hold slack %6.1f ps" $name [get_property $path slack]]
}

# Put buffers in front of each, beside its flop, one for every 8 ps short
# A BUFx2 gives 9 to 12 ps at FF with one load.
set index 0
foreach pin $endpoints shortfall $shortfalls {
    set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$flop getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set count 0} {$count < max(1, int(ceil($shortfall / 8.0)))} {incr count} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location $location \
            -buffer_name ${output}_eco_$index -net_name ${output}_eco_net_$index
        incr index
    }
}
connect_supplies
detailed_placement
check_placement -verbose
report_checks -path_delay min -format end -group_path_count 5

# Route the nets of the new buffers and the clock leaves that they split
set added {}
set nets {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
        }
    }
}
foreach net_name [dict keys $leaves] {
    dict set nets $net_name 1
}
lassign [route_nets [dict keys $nets] $output] rerouted markers

set report [open $build/reports/$output.txt w]
puts $report "Cells added (clock leaf and hold buffers): [llength $added]"
foreach name $added {
    puts $report "  $name"
}
puts $report "Nets rerouted: $rerouted"
puts $report "Router violations left: $markers"
close $report
puts [read [set file [open $build/reports/$output.txt]]][close $file]
set file [open $build/reports/${output}_cells.txt w]
puts $file [join $added \n]
close $file
if {$markers} {
    error "detailed routing left $markers violations"
}

connect_supplies
write_db $build/$output.odb
write_def $build/results/$output.def
