# Queenfish-HRE scan shift mode

set_units -time ps -capacitance fF

# Test clock
# The chip brings the 100 MHz test clock in on all three clock pins.
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_fab clk_link}]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10%, because they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold scan shift on
# Every scan flop takes SI and every clock gate is open while scan_en is 1.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
source constraints/interfaces.tcl

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival clk_scan]

# Every other port at 30% of the test period
# The tester drives and samples every pin, the resets too, on the test clock.
set_input_delay {*}$scan_edge -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$scan_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_edge -max 3000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
