# Shift-mode hold at FF, timed as sign-off times it

source flow/common.tcl
source flow/eco_steps.tcl
source flow/route_retry.tcl
source flow/icg_liberty.tcl
use_icg_liberty $build

# Read the fast corner alone, as sign-off does
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
source $::env(PLATFORM_TCL)
suppress_message STA 1140
suppress_message STA 1111
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $build/skew_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_spef $build/results/skew_route.spef
read_sdc constraints/shift.sdc
read_sdc constraints/shift_pin_skew.sdc

report_checks -path_delay min -format end -group_path_count 5

eco_begin

# Repair hold
repair_timing -hold -hold_margin 10

# Delay the scan input that sign-off found short in r13
# Its register sits behind lane[0]'s pipeline gate, which this stage left
# untimed in shift mode until it read the Liberty copies above. The three
# buffers stay, as in r13 to r20.
set pins [get_pins -of_objects [get_cells {lane*0*.u_lane.u_adder.sum*59*SDFF*}] -filter "name == SI"]
if {[llength $pins] != 1} {
    error "found [llength $pins] SI pins of lane\[0\].u_lane.u_adder.sum\[59\]"
}
foreach index {1 2 3} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins \
        -buffer_name hold_scan_in_$index -net_name hold_scan_in_net_$index
}
report_checks -path_delay min -through $pins -format full

eco_finish skew_hold

# Drop the markers of the detailed route's intermediate reports
# The drc_report_iter_step option of the droute stage stores each report's
# markers as a category of its own ("DRC - iter 5"), which every later stage
# carries. In r20 one marker of the fifth pass stayed after the last pass had
# routed clean.
set block [ord::get_db_block]
foreach category [$block getMarkerCategories] {
    if {[string match "DRC - iter *" [$category getName]]} {
        puts "dropped [$category getMarkerCount] markers of [$category getName]"
        odb::dbMarkerCategory_destroy $category
    }
}

# Count the router's remaining violations
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
if {$markers} {
    error "detailed routing left $markers violations"
}

save_stage skew_hold
write_def $build/results/skew_hold.def
