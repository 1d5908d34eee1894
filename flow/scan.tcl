# Scan flop swap

source flow/common.tcl
open_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan inputs low until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap every plain flop for the scan flop of the same drive and Vt
# SDFH has only QN, like DFFHQN, and both store D (QN = !D) while SE is low,
# so D, CLK and QN keep their nets and the logic is unchanged.
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    dict incr swapped "$master -> [$scan_master getName]"
}

# Stop on any flop that has no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "[$inst getName] ($master) has no scan flop"
    }
}

connect_supplies

set report [open $build/reports/scan_swap.txt w]
dict for {pair count} $swapped {
    puts $report [format "%-50s %6d" $pair $count]
}
close $report
puts [read [set file [open $build/reports/scan_swap.txt]]][close $file]

save_stage scan
