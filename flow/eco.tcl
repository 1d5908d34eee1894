# Shift-mode hold ECO

source flow/common.tcl
source flow/eco_steps.tcl
source flow/route_retry.tcl
open_stage schedule
set ::clock_tree_built 1
set block [ord::get_db_block]

# Time the shift mode on the extracted wires
# With every domain on the one test clock, shift mode gives hold checks to
# the functional D pins behind crossings and reset pins, which the
# functional mode bounds by maximum delay only. The flow's own repairs run in
# the functional mode, so these paths are mended here.
read_sdc constraints/shift.sdc
read_spef -corner slow $build/results/schedule.spef
read_spef -corner fast $build/results/schedule.spef
foreach corner {slow fast} {
    puts "shift-mode hold before the ECO, $corner corner"
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}

eco_begin

# Repair slew to a 15% margin, then hold
# The resizer estimates the wires, and in r12 a BUFx2 driving ten loads over
# 30 um met 320 ps on the estimate but reached 365 ps extracted at SS.
repair_design -slew_margin 15
repair_timing -hold -hold_margin 10

eco_finish eco

save_stage eco
write_def $build/results/eco.def
