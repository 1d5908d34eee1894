# Flow settings

# Floorplan
set core_utilization 0.54
set core_aspect 1.5
set core_margin 2.16
set tap_distance 25

# Macros
# The halo is a hard keep-out. The pin channel beside each macro's pin edge
# is kept free in global placement, sized so hold buffers (about five an
# input) fit in it at the given density.
set macro_halo 1.0
set pin_channel_density 0.30
set hold_buffers_per_input 5
set strip_density 0.50

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Power grid
set supply_pin_layer M7

# Placement
set place_density 0.62

# Timing repair
# Setup is repaired to a margin once the clock tree is in. In r11 the
# leading clk_core paths lost 20 ps from the clock stage to global routing
# and ended at +1.4 ps extracted, behind a scan flop that drove 22 fF at a
# 284 ps slew, which no repair touched while the path still met.
set setup_margin 20

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
