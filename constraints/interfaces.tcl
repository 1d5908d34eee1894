# Port groups, drivers and loads

# Select the ports of one interface by prefix and direction
proc interface_ports {pattern direction} {
    return [get_ports -filter "direction == $direction" $pattern]
}

# Drive every input from the neighbours' buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Set each neighbour's pin load
set_load 4 [interface_ports site_* output]
set_load 4 [interface_ports result_* output]
set_load 10 [interface_ports link_* output]
set_load 6 [interface_ports ahb_* output]
set_load 6 [interface_ports scan_* output]
