# Scan chain trace and netlist

set database $::env(SCAN_DATABASE)
set work $::env(SCAN_WORK)
set fault $::env(SCAN_FAULT)

read_db $database
source constraints/scan_chains.tcl
set block [ord::get_db_block]

# Classify a cell on the shift path
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        return flop
    }
    if {[regexp {^(BUF|HB[0-9])} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    return other
}

# Follow a net through buffers and inverters to the next SI pin or scan_out
# Returns {kind object inverters} with kind "flop", "port", "none" or "fork".
proc next_element {net} {
    set found {}
    set inverters 0
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net parity
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {$kind eq "buffer" || $kind eq "inverter"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]]
                    }
                }
            }
        }
    }
    if {[llength $found] == 0} {
        return [list none {} 0]
    }
    if {[llength $found] > 1} {
        return [list fork {} 0]
    }
    return [lindex $found 0]
}

# Trace every chain from scan_in to scan_out
set table [open $work/chains.txt w]
set members [open $work/members.txt w]
set broken 0
array set chain_members {}
set traced 0
array set chain_flops {}
puts [format "%-6s %-9s %7s %9s  %s" chain domain flops inverted end]
for {set chain 0} {$chain < 32} {incr chain} {
    set domain [scan_chain_clock $chain]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts [format "%-6d %-9s %7s %9s  %s" $chain $domain - - "scan_in not connected"]
        incr broken
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set parity 0
    set end ""
    while {$end eq ""} {
        lassign [next_element $net] kind object inverters
        set parity [expr {$parity ^ $inverters}]
        switch $kind {
            flop {
                if {[info exists chain_flops([$object getName])]} {
                    set end "loops back to [$object getName]"
                    break
                }
                set chain_flops([$object getName]) $chain
                lappend flops $object
                set parity [expr {!$parity}]
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set end "QN of [$object getName] is open"
                }
            }
            port {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    set end "reaches [$object getName]"
                } else {
                    set end ok
                }
            }
            none {
                set end "stops after [llength $flops] flops"
            }
            fork {
                set end "forks after [llength $flops] flops"
            }
        }
    }
    puts [format "%-6d %-9s %7d %9s  %s" $chain $domain [llength $flops] [expr {$parity ? "yes" : "no"}] $end]
    if {$end ne "ok"} {
        incr broken
        continue
    }
    incr traced [llength $flops]
    set chain_members($chain) $flops
    puts $table "$chain [llength $flops] $parity $domain"
    set position 0
    foreach flop $flops {
        puts $members "$chain $position [$flop getName] [[[$flop findITerm SI] getNet] getName]"
        incr position
    }
}
close $table
close $members

# Every scan flop must sit on exactly one chain
set scan_flops 0
set orphans {}
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "flop"} continue
    incr scan_flops
    if {![info exists chain_flops([$inst getName])]} {
        lappend orphans [$inst getName]
    }
}
puts "scan flops in the database: $scan_flops, on the traced chains: $traced"
foreach name [lrange $orphans 0 9] {
    puts "  not on any chain: $name"
}

# Rewire one SI for the self-test
# The 101st flop of chain 5 takes its SI from the net ahead of the 100th, so the
# chain skips one flop in the netlist while the table keeps the full length.
if {$fault} {
    set skipped [lindex $chain_members(5) 99]
    set victim [lindex $chain_members(5) 100]
    set net [[$skipped findITerm SI] getNet]
    set si [$victim findITerm SI]
    $si disconnect
    $si connect $net
    puts "self-test: SI of [$victim getName] now taken from [$net getName], ahead of [$skipped getName]"
}

# Write the netlist and the masters it uses
write_verilog $work/netlist.v
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
set file [open $work/masters.txt w]
puts $file [join [lsort [dict keys $masters]] \n]
close $file

if {$broken || [llength $orphans]} {
    puts "TRACE FAIL: $broken broken chains, [llength $orphans] scan flops on no chain"
    exit 1
}
puts "TRACE PASS"
