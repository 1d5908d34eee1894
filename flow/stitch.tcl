# Scan chain stitching

source flow/common.tcl
open_stage place
read_constraints
source constraints/scan_chains.tcl

set block [ord::get_db_block]

# Find the second stage that a first stage feeds
# The search runs forward through a few gates (the synchronous reset sits
# between the stages) to the flops of the same synchronizer.
proc second_stage {first} {
    regexp {^(.*)stage1} [$first getName] -> prefix
    set nets [list [[$first findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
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
    if {[llength $found] != 1} {
        error "first stage [$first getName] feeds [llength $found] flops of its synchronizer"
    }
    return [lindex $found 0]
}

# Match a synchronizer's first stage
# The database escapes the brackets of a bit index.
set first_stage_pattern {(^|[./])stage1(\\?\[\d+\\?\])?($|\$)}

# Group the scan flops by clock, keeping each synchronizer's first stage
# directly ahead of its second, so a first stage feeds only the next flop
set units {}
set second_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![regexp $first_stage_pattern $name]} continue
    set second [second_stage $inst]
    dict set second_stages [$second getName] $inst
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clocks [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "$name is clocked by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    if {[dict exists $second_stages $name]} {
        set members [list [dict get $second_stages $name] $inst]
    } elseif {[regexp $first_stage_pattern $name]} {
        continue
    } else {
        set members [list $inst]
    }
    lassign [[lindex $members 0] getLocation] x y
    dict lappend units $clock [list $x $y $members]
}

# Order each domain by location in horizontal bands, snaking east and west
set band [dbu 10.8]
set chains {}
foreach {clock range} $scan_chain_domains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set ordered {}
    if {[dict exists $units $clock]} {
        set keyed {}
        foreach unit [dict get $units $clock] {
            lassign $unit x y members
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $key $members]
        }
        foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered {*}[lindex $unit 2]
        }
    }
    set flops [llength $ordered]
    if {$flops > $count * $scan_chain_limit} {
        error "$clock has $flops scan flops, more than $count chains of $scan_chain_limit"
    }

    # Cut the domain into chains of nearly equal length, never after a first stage
    set start 0
    for {set chain $first} {$chain <= $last} {incr chain} {
        set remaining [expr {$last - $chain + 1}]
        set end [expr {$start + int(ceil(double($flops - $start) / $remaining))}]
        while {$end < $flops && $end > $start && [dict exists $second_stages [[lindex $ordered $end] getName]]} {
            incr end
        }
        dict set chains $chain [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
}

# Connect each chain from scan_in to scan_out
set tie_net [$block findNet scan_tie_low]
set report [open $build/reports/scan_chains.txt w]
dict for {chain members} $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # Drive scan_out from the chain's last flop instead of its tie
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    puts $report [format "chain %2d  %-9s %4d flops" $chain [scan_chain_clock $chain] [llength $members]]
}
close $report

# Remove the temporary tie once nothing uses it
if {$tie_net ne "NULL" && [$tie_net getITermCount] <= 1} {
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}
puts [read [set file [open $build/reports/scan_chains.txt]]][close $file]

save_stage stitch
