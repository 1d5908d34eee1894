# Outlines of the changed cells

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Write the box of every added cell, then the removed cells' boxes
set out [open $::env(ECO_MARKS) w]
set count 0
foreach path [split $::env(ECO_CELL_LISTS)] {
    set file [open $path]
    foreach name [split [string trim [read $file]] \n] {
        set inst [$block findInst $name]
        if {$name eq "" || $inst eq "NULL"} continue
        set box [$inst getBBox]
        puts $out [format "added %.3f %.3f %.3f %.3f %s" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
            [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}] $name]
        incr count
    }
    close $file
}
set file [open $::env(ECO_REMOVED)]
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name left bottom right top
    puts $out "removed $left $bottom $right $top $name"
}
close $file
close $out
puts "wrote $count added cells to $::env(ECO_MARKS)"
