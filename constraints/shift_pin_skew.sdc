# Clock pin skew, shift mode

set_units -time ps -capacitance fF

# Spread the test clock by 25 ps either way
# The three pins carry the one test clock, and the chip balances each pin
# only to a 50 ps window. A source latency range of -25 to +25 ps times each
# path between two pins' trees with up to 50 ps of skew of either sign. A path
# within one tree starts and ends on the same pin, so the common path credit
# removes the range from it.
set_clock_latency -source -early -25 [get_clocks clk_scan]
set_clock_latency -source -late 25 [get_clocks clk_scan]

# Time no functional D pin
# scan_en holds every flop's SE at 1, so no shift cycle captures D. The
# Liberty keeps unconditional D checks beside the ones conditioned on !SE,
# and those would time paths that shifting never uses. The scan shift check
# shifts every chain with each pin 50 ps after the other two.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
