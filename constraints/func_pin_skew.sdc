# Clock pin skew, functional mode

set_units -time ps -capacitance fF

# Add 50 ps between clk_core and clk_fab
# The chip balances each clock pin's port flops to the 300 to 350 ps window,
# so the two pins can arrive up to 50 ps apart either way, and the paths
# between them lie inside the block. An inter-clock uncertainty replaces each
# clock's own, so these figures are the clocks' own plus 50 ps.
set_clock_uncertainty -setup 125 -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_clock_uncertainty -setup 85 -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_clock_uncertainty -hold 60 -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_clock_uncertainty -hold 60 -from [get_clocks clk_fab] -to [get_clocks clk_core]
