# Floorplan

source flow/common.tcl
open_stage synth

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

# Sum the netlist's cells and macros
set cell_area 0
set macro_area 0
set macro_rows 0
set scan_growth 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_rows [expr {$macro_rows + ([microns [$master getHeight]] + 2 * $macro_halo) / $row_height}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Add the growth of each flop into its scan flop
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_area [expr {[microns [$scan getWidth]] * [microns [$scan getHeight]]}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
        incr flops
    }
}

# Estimate the taps
# An end cap (a tap cell here) closes each end of every row segment, and the
# macros split the rows they cross. Inside the rows one tap stands every
# twice the tap distance in alternate rows.
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set logic_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$logic_area / $core_utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
    set width [expr {sqrt($core_area / $core_aspect)}]
    set height [expr {$width * $core_aspect}]
    set rows [expr {$height / $row_height}]
    set taps [expr {2 * ($rows + $macro_rows) + $rows * $width / (4 * $tap_distance)}]
    set taps_area [expr {$taps * $tap_area}]
    set core_area [expr {($logic_area + $taps_area) / $core_utilization}]
}

# Snap the core to the site grid
set sized_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set sized_height [expr {ceil($sized_width * $core_aspect / $row_height) * $row_height}]

# Build the frozen outline
source flow/outline.tcl
set width $core_width
set height $core_height
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]

initialize_floorplan \
    -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $::env(MAKE_TRACKS)

# Write out the sizing
set report [open $build/reports/floorplan_sizing.txt w]
puts $report [format "standard cells        %9.1f um2 (%d flops)" $cell_area $flops]
puts $report [format "scan flop growth      %9.1f um2" $scan_growth]
puts $report [format "taps (estimate)       %9.1f um2 (%d cells)" $taps_area [expr {round($taps)}]]
puts $report [format "macros                %9.1f um2" $macro_area]
puts $report [format "total                 %9.1f um2" [expr {$logic_area + $taps_area}]]
puts $report [format "core at %.0f%%          %9.1f um2" [expr {100 * $core_utilization}] $core_area]
puts $report [format "sized core            %9.3f x %.3f um" $sized_width $sized_height]
puts $report [format "frozen core           %9.3f x %.3f um (aspect %.3f)" $width $height [expr {$height / $width}]]
puts $report [format "die                   %9.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization on grid   %9.1f%%" [expr {100 * ($logic_area + $taps_area) / ($width * $height)}]]
close $report
puts [read [set file [open $build/reports/floorplan_sizing.txt]]][close $file]

save_stage floorplan
