# Clock pin skew ECO, shift mode

source flow/common.tcl
source flow/eco_steps.tcl
source flow/route_retry.tcl
source flow/icg_liberty.tcl
use_icg_liberty $build
open_stage skew_func
set ::clock_tree_built 1

# Time the shift mode with the test clock spread 25 ps either way
read_spef -corner slow $build/results/skew_func.spef
read_spef -corner fast $build/results/skew_func.spef
read_sdc constraints/shift.sdc
read_sdc constraints/shift_pin_skew.sdc
foreach corner {slow fast} {
    puts "shift-mode hold with the pin skew, before the ECO, $corner corner"
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}

eco_begin

# Repair hold
# What fails here are port paths, whose reference register takes the early
# end of the range while the register at the port takes the late end. Setup
# in shift mode has over 5 ns to spare, and these ports have over 500 ps of
# functional setup slack.
repair_timing -hold -hold_margin 10

eco_finish skew_shift

save_stage skew_shift
write_def $build/results/skew_shift.def
