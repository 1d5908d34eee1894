# Taps and end caps

source flow/common.tcl
open_stage macros

# Cut the rows under each macro and its halo, then tap every row segment
# The end caps are tap cells too, so even a short segment beside a macro is tapped.
tapcell \
    -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage taps
