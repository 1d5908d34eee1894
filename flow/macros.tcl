# Macro placement

source flow/common.tcl
open_stage pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
set core_middle [expr {($core_top + $core_bottom) / 2}]

# Find the memories by master and instance path
set banks {}
set fifos {}
set child {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set name [$inst getName]
    if {[regexp {u_lane\W*(\d+)\W.*u_bank} $name -> index] || [regexp {lane\W*(\d+)\W+u_lane\W.*u_bank} $name -> index]} {
        dict set banks $index $inst
    } elseif {[regexp {u_fifo\W*(\d+)\W.*u_ram} $name -> index] || [regexp {link\W*(\d+)\W+u_fifo\W.*u_ram} $name -> index]} {
        dict set fifos $index $inst
    } elseif {[regexp {u_child\W.*u_ram} $name]} {
        set child $inst
    } else {
        error "memory $name belongs to no known unit"
    }
}
set lanes [dict size $banks]
if {$lanes < 2 || [dict size $fifos] != 8 || $child eq ""} {
    error "expected 2 to 4 lane banks, 8 send FIFOs and one child buffer, found $lanes, [dict size $fifos] and [llength $child]"
}
puts "memories: $lanes lane banks, 8 send FIFOs, child buffer"

set macro [[dict get $banks 0] getMaster]
set macro_width [microns [$macro getWidth]]
set macro_height [microns [$macro getHeight]]

# Size a pin channel from the hold buffers its macro's inputs may need
set inputs 0
foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
    }
}
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set hold_area [expr {$inputs * $hold_buffers_per_input * $buffer_area}]
set pin_channel [expr {$hold_area / ($pin_channel_density * $macro_height)}]

# Size the west and east logic strips from their own cells
set lane_area [expr {[unit_area *u_lane*] + [unit_area *u_mul*] + [unit_area *u_intake*]}]
set lane_strip [expr {$lane_area / ($strip_density * $core_height)}]
set port_area [unit_area *u_port*]
set port_strip [expr {$port_area / ($strip_density * $core_height)}]
set fifo_area [unit_area *u_fifo*]
set pair_channel [expr {2 * $pin_channel + $fifo_area / 4 / ($strip_density * $macro_height)}]

# Write out the derived sizes
set report [open $build/reports/macros_sizing.txt w]
puts $report [format "macro inputs            %d" $inputs]
puts $report [format "hold room per macro     %.1f um2" $hold_area]
puts $report [format "pin channel             %.2f um (hold buffers at %.0f%% density)" $pin_channel [expr {100 * $pin_channel_density}]]
puts $report [format "lane strip              %.2f um (%.1f um2 of lanes and intake)" $lane_strip $lane_area]
puts $report [format "port strip              %.2f um (%.1f um2 of link ports)" $port_strip $port_area]
puts $report [format "FIFO pair channel       %.2f um (%.1f um2 of FIFO logic)" $pair_channel $fifo_area]
close $report
puts [read [set file [open $build/reports/macros_sizing.txt]]][close $file]

# Round a coordinate down to the placement grid
# The y grid is the least common multiple of the row height and the M4
# track pitch, so the macros' M4 pins land on tracks in either orientation.
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
set x_step 0.108
set y_step 2.16

# Place one macro and note its pin channel
set pin_channels {}
proc place_memory {inst x y orientation} {
    global x_step y_step macro_width macro_height pin_channel pin_channels
    set x [snap $x $x_step]
    set y [snap $y $y_step]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    if {$orientation eq "R0"} {
        lappend pin_channels [list [expr {$x - $pin_channel}] $y $x [expr {$y + $macro_height}]]
    } else {
        lappend pin_channels [list [expr {$x + $macro_width}] $y [expr {$x + $macro_width + $pin_channel}] [expr {$y + $macro_height}]]
    }
    puts [format "  %-40s %-2s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# West: lane banks stacked north to south, pins west toward their lanes
set stack_top [expr {$core_middle + $lanes * ($macro_height + 2 * $macro_halo) / 2}]
set bank_x [expr {$core_left + $lane_strip + $pin_channel}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set y [expr {$stack_top - ($lane + 1) * ($macro_height + 2 * $macro_halo) + $macro_halo}]
    place_memory [dict get $banks $lane] $bank_x $y R0
}

# East: send FIFOs in two columns of four beside their ports' bands
# FIFO 2i (MY) and 2i+1 (R0) share row i, pins facing one channel where the
# gather's copy register for the pair and the FIFOs' read side sit.
set east_x [expr {$core_right - $port_strip - $macro_halo - $macro_width}]
set west_x [expr {$east_x - $pair_channel - $macro_width}]
for {set row 0} {$row < 4} {incr row} {
    set centre [expr {$core_top - ($row + 0.5) * $core_height / 4}]
    set y [expr {$centre - $macro_height / 2}]
    place_memory [dict get $fifos [expr {2 * $row}]] $west_x $y MY
    place_memory [dict get $fifos [expr {2 * $row + 1}]] $east_x $y R0
}

# Centre: child buffer at mid-height, its back to the west FIFO column, pins toward the combine
set child_x [expr {$west_x - 2 * $macro_halo - $macro_width}]
place_memory $child $child_x [expr {$core_middle - $macro_height / 2}] R0

# Keep global placement out of the pin channels
# A soft blockage binds global placement only, so legalisation and the later
# hold repair can still put cells there.
foreach box $pin_channels {
    lassign $box left bottom right top
    set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
    $blockage setSoft
}

save_stage macros
