# Placement, clocks and scan of the patch

source flow/common.tcl
open_stage patch
source constraints/scan_chains.tcl
source $build/cones.tcl
set block [ord::get_db_block]

set created {}
set file [open $build/reports/patch_cells.txt]
foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch cell $name is not in the database"
    }
    dict set created $name $inst
}
close $file
set touched {}

# Free the rows and hold every start cell where it is
remove_fillers
set locked 0
foreach inst [$block getInsts] {
    if {[dict exists $created [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "locked $locked start cells"

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put each new cell at the mean of its connections
# Cells that connect only to other new cells take their place over a few
# rounds. Clock, scan enable and wide nets say nothing about where a cell
# belongs, so they are left out.
set core [$block getCoreArea]
set spots {}
for {set round 0} {$round < 8} {incr round} {
    dict for {name inst} $created {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $created [$neighbour getName]]} {
                    if {![dict exists $spots [$neighbour getName]]} continue
                    lassign [dict get $spots [$neighbour getName]] x y
                } else {
                    lassign [center $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set spots $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
dict for {name inst} $created {
    if {![dict exists $spots $name]} {
        error "new cell $name has no placed connection"
    }
    lassign [dict get $spots $name] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock and scan enable from the nearest flop of the same clock
proc nearest {inst candidates} {
    lassign [center $inst] x y
    set best ""
    foreach other $candidates {
        lassign [center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

set groups {}
foreach peers $patch_clock_groups {
    set flops {}
    foreach name $peers {
        lappend flops [$block findInst $name]
    }
    lappend groups $flops
}
set new_flops {}
foreach flop $patch_flops {
    lassign $flop name data output group
    set inst [dict get $created $name]
    set peer [nearest $inst [lindex $groups $group]]
    foreach pin {CLK SE} {
        set net [[$peer findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    dict set new_flops $name $inst
}

# Trace every scan chain from scan_in to scan_out
# Each step is the flop and the load on the previous output that carries
# the chain to it (its SI, or the first buffer of a hold chain in front).
proc scan_leads_on {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list $bterm port]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $iterm flop $inst]
        } elseif {[regexp {^(BUF|HB[0-9]|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach lead [scan_leads_on [$output getNet]] {
                        lappend found [lreplace $lead 0 0 $iterm]
                    }
                }
            }
        }
    }
    return $found
}

proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set leads [scan_leads_on $net]
        if {[llength $leads] != 1} {
            error "scan chain $chain has [llength $leads] ways on from [$net getName]"
        }
        lassign [lindex $leads 0] lead kind inst
        if {$kind eq "port"} {
            return [list $flops [$lead getName]]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
}

proc first_stage {name} {
    return [regexp {(^|[./])stage1(\\?\[\d+\\?\])?($|\$)} $name]
}

# Find the chain and neighbour of every flop of a chained domain
set chain_of {}
foreach {clock range} $scan_chain_domains {
    lassign $range first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        lassign [trace_chain $chain] flops port
        foreach inst $flops {
            dict set chain_of [$inst getName] $chain
        }
    }
}

# Group each new first stage with its second stage
# Synthesis names a second stage after the synchronizer's output, so it is
# found as the flop of the same synchronizer that the first stage feeds,
# through the inverter between them.
proc second_stage {first new_flops} {
    regexp {^(.*)stage1} [$first getName] -> prefix
    set nets [list [[$first findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$inst getName]] == 0} {
                        lappend found $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1 || ![dict exists $new_flops [[lindex $found 0] getName]]} {
        error "new first stage [$first getName] feeds [llength $found] new flops of its synchronizer"
    }
    return [lindex $found 0]
}

set units {}
set seconds {}
dict for {name inst} $new_flops {
    if {[first_stage $name]} {
        set second [second_stage $inst $new_flops]
        dict set seconds [$second getName] 1
        dict set units $name [list $inst $second]
    }
}
dict for {name inst} $new_flops {
    if {![first_stage $name] && ![dict exists $seconds $name]} {
        dict set units $name [list $inst]
    }
}

# Insert each unit after the nearest flop of its clock's chains
# A first stage keeps its second stage as the next flop, so no unit goes in
# right after one, and a unit never ends on one.
set after {}
dict for {name members} $units {
    set flop [lindex $members 0]
    set group [lindex [lsearch -exact -index 0 -inline $patch_flops $name] 3]
    set anchors {}
    foreach inst [lindex $groups $group] {
        if {[dict exists $chain_of [$inst getName]] && ![first_stage [$inst getName]]} {
            lappend anchors $inst
        }
    }
    set anchor [nearest $flop $anchors]
    dict lappend after [$anchor getName] $members
}
dict for {anchor_name member_lists} $after {
    set anchor [$block findInst $anchor_name]
    set net [[$anchor findITerm QN] getNet]
    set leads [scan_leads_on $net]
    if {[llength $leads] != 1} {
        error "scan chain has [llength $leads] ways on after $anchor_name"
    }
    set lead [lindex [lindex $leads 0] 0]
    foreach members $member_lists {
        foreach inst $members {
            [$inst findITerm SI] connect $net
            dict set touched [$net getName] 1
            set net [[$inst findITerm QN] getNet]
        }
    }
    set old [$lead getNet]
    dict set touched [$old getName] 1
    $lead disconnect
    $lead connect $net
    dict set touched [$net getName] 1
}

# Check the chains after the insertion
set report [open $build/reports/place.txt w]
puts $report "Scan chains"
puts $report ""
foreach {clock range} $scan_chain_domains {
    lassign $range first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        lassign [trace_chain $chain] flops port
        set count 0
        foreach inst $flops {
            if {[dict exists $new_flops [$inst getName]]} {
                incr count
            }
        }
        if {[llength $flops] > $scan_chain_limit} {
            error "scan chain $chain has [llength $flops] flops, over $scan_chain_limit"
        }
        if {[first_stage [[lindex $flops end] getName]]} {
            error "scan chain $chain ends on the first stage [[lindex $flops end] getName]"
        }
        if {$count} {
            puts $report [format "  chain %2d  %-9s %4d flops, %d new" $chain $clock [llength $flops] $count]
        }
    }
}

# Legalize the new cells alone
detailed_placement
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $created [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
        incr moved
    }
}
set worst 0.0
set total 0.0
dict for {name inst} $created {
    lassign [dict get $spots $name] x y
    lassign [$inst getLocation] lx ly
    set distance [microns [expr {abs($lx - $x) + abs($ly - $y)}]]
    set worst [expr {max($worst, $distance)}]
    set total [expr {$total + $distance}]
}
puts $report ""
puts $report "New cells placed: [dict size $created], start cells left unlocked: $moved"
puts $report [format "Distance from the mean of the connections: %.1f um at most, %.1f um on average" $worst [expr {$total / max(1, [dict size $created])}]]

# Nets of the new cells and of the rewired scan and clock pins
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
puts $report "Nets changed: [dict size $touched]"
close $report
puts [read [set file [open $build/reports/place.txt]]][close $file]
set file [open $build/place_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

connect_supplies
write_db $build/place.odb
