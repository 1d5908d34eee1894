# Pin placement

source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Name the block pins that match a pattern, in bit order
proc pins_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Name bits first to last of a bus
proc bus_bits {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Format an edge segment from two fractions of its length
proc segment {edge from to} {
    global die_width die_height
    set length [expr {$edge in {left right} ? $die_height : $die_width}]
    return [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# West: site stream along the middle, result stream to the south
set_io_pin_constraint -pin_names [pins_matching site_*] -region [segment left 0.30 0.80]
set_io_pin_constraint -pin_names [pins_matching result_*] -region [segment left 0.04 0.26]

# East: link port k in band k, port 0 at the north
set bands 8
for {set port 0} {$port < $bands} {incr port} {
    set names [concat \
        [bus_bits link_tx_valid $port $port] \
        [bus_bits link_tx_ready $port $port] \
        [bus_bits link_tx_data [expr {64 * $port}] [expr {64 * $port + 63}]] \
        [bus_bits link_tx_class [expr {6 * $port}] [expr {6 * $port + 5}]] \
        [bus_bits link_rx_valid $port $port] \
        [bus_bits link_rx_data [expr {64 * $port}] [expr {64 * $port + 63}]] \
        [bus_bits link_rx_tag [expr {5 * $port}] [expr {5 * $port + 4}]]]
    set top [expr {1.0 - double($port) / $bands}]
    set bottom [expr {1.0 - double($port + 1) / $bands}]
    set_io_pin_constraint -pin_names $names -region [segment right [expr {$bottom + 0.005}] [expr {$top - 0.005}]]
}

# North: AHB-Lite to the west, clocks at the middle with the resets beside them, scan to the east
set_io_pin_constraint -pin_names [pins_matching ahb_*] -region [segment top 0.08 0.44]
set_io_pin_constraint -pin_names [pins_matching rst_*] -region [segment top 0.45 0.485]
set_io_pin_constraint -pin_names [pins_matching clk_*] -region [segment top 0.49 0.51]
set_io_pin_constraint -pin_names [pins_matching scan_*] -region [segment top 0.53 0.92]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage pins
