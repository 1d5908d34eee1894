# Netlist patch of the routed database

source flow/common.tcl
open_stage start
source $build/cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set touched {}
set created {}
set removed {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the database"
    }
    return $net
}

# Move one pin to another net, noting both nets
proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    return $old
}

# Create the new nets
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name already exists"
    }
    odb::dbNet_create $block $name
}

# Move the old logic's loads of each substituted register output
# The scan path stays on the register output.
foreach move $patch_moves {
    lassign $move net_name target_name loads
    set target [find_net $target_name]
    foreach load $loads {
        lassign $load inst_name pin
        set iterm [[find_inst $inst_name] findITerm $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
            error "$inst_name/$pin is not on $net_name"
        }
        move_pin $iterm $target
    }
    puts "moved [llength $loads] loads of $net_name to $target_name"
}

# Create the gates of the changed cones
foreach gate $patch_gates {
    lassign $gate name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        move_pin [$inst findITerm $pin] [find_net $net_name]
    }
    dict lappend created $master_name $name
}

# Create the new registers as scan flops
# Clock, scan enable and scan input follow at placement, next to the chain.
set flop_master [$db findMaster $patch_flop_master]
foreach flop $patch_flops {
    lassign $flop name data output group
    set inst [odb::dbInst_create $block $flop_master $name]
    move_pin [$inst findITerm D] [find_net $data]
    move_pin [$inst findITerm QN] [find_net $output]
    dict lappend created $patch_flop_master $name
}

# Connect the changed registers' inputs
# A chain of buffers that drives only this pin (hold repair) stays in front
# of it, and the new net goes to the chain's first buffer.
set loose {}
foreach entry $patch_reconnect {
    lassign $entry inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getBTermCount] || [llength [$net getITerms]] != 2} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB[0-9])} [[$driver getMaster] getName]]} break
        set iterm [$driver findITerm A]
    }
    set old [move_pin $iterm [find_net $net_name]]
    if {$old ne "NULL"} {
        lappend loose [$old getName]
    }
}

# Take removed registers out of their scan chain
foreach inst_name $patch_remove {
    set inst [find_inst $inst_name]
    set scan_input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI" || [regexp {^(BUF|HB[0-9])} [[[$iterm getInst] getMaster] getName]])} {
            move_pin $iterm $scan_input
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $scan_input
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
            lappend loose [$net getName]
        }
    }
    lappend removed [list $inst_name [[$inst getMaster] getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    odb::dbInst_destroy $inst
}

# Sweep gates and buffers that drive nothing
# Flops, clock gates, macros and physical cells are never swept.
while {[llength $loose]} {
    set loose [lassign $loose net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads || [$net getBTermCount]} continue
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master] || [[$driver getMaster] isBlock]} continue
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set busy 1
            }
        }
        if {$busy} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                dict set touched [$input getName] 1
                lappend loose [$input getName]
            }
        }
        set box [$driver getBBox]
        lappend removed [list [$driver getName] $master [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# Report the patch
set report [open $build/reports/patch.txt w]
puts $report "Cells added"
puts $report ""
set total 0
dict for {master names} $created {
    puts $report [format "  %-28s %4d" $master [llength $names]]
    incr total [llength $names]
}
puts $report [format "  %-28s %4d" total $total]
puts $report ""
puts $report "Cells removed: [llength $removed]"
foreach entry $removed {
    puts $report [format "  %-50s %s" {*}[lrange $entry 0 1]]
}
puts $report ""
puts $report "Changed registers: [llength $patch_reconnect] with a new input, [llength $patch_moves] register outputs with new loads, [llength $patch_flops] new, [llength $patch_remove] removed"
foreach entry $patch_reconnect {
    puts $report "  [lindex $entry 0] ([lindex $entry 1] on [lindex $entry 2])"
}
foreach move $patch_moves {
    puts $report "  loads of [lindex $move 0] ([llength [lindex $move 2]]) on [lindex $move 1]"
}
foreach flop $patch_flops {
    puts $report "  [lindex $flop 0] (new)"
}
puts $report ""
puts $report "Nets changed: [dict size $touched]"
close $report
puts [read [set file [open $build/reports/patch.txt]]][close $file]

# Keep the created cells and changed nets for the later steps
set file [open $build/reports/patch_cells.txt w]
dict for {master names} $created {
    foreach name $names {
        puts $file $name
    }
}
close $file
set file [open $build/reports/patch_removed.txt w]
foreach entry $removed {
    lassign $entry name master left bottom right top
    puts $file [format "%s %.3f %.3f %.3f %.3f" $name [microns $left] [microns $bottom] [microns $right] [microns $top]]
}
close $file
set file [open $build/patch_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

connect_supplies
write_db $build/patch.odb
