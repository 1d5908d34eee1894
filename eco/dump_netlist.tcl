# Netlist dump of the start database

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

# Write every signal connection
set out [open $::env(ECO_DUMP) w]
set count 0
foreach inst [$block getInsts] {
    set lines {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend lines "P [[$iterm getMTerm] getName] [$net getName]"
    }
    if {![llength $lines]} continue
    puts $out "I [$inst getName] [[$inst getMaster] getName]"
    puts $out [join $lines \n]
    incr count
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "B [$bterm getName] [$bterm getIoType] [$net getName]"
}
close $out
puts "wrote $count instances to $::env(ECO_DUMP)"
