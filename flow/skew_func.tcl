# Clock pin skew ECO, functional mode

source flow/common.tcl
source flow/eco_steps.tcl
source flow/route_retry.tcl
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

# Repair hold
# Only the paths between clk_core and clk_fab have a tighter requirement
# than the flow's stages gave them, and the repair keeps setup at SS.
repair_timing -hold -hold_margin 10

eco_finish skew_func

save_stage skew_func
write_def $build/results/skew_func.def
