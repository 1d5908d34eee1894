# Slack per clock, mode and corner

proc fail_now {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {SLACK_DATABASE SLACK_SPEF_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail_now "give an existing path in $name"
    }
}
set database $::env(SLACK_DATABASE)

# Run each mode and corner in a session of its own
if {![info exists ::env(SLACK_CORNER)]} {
    puts [format "%-6s %-6s %-10s %-6s %10s %12s %8s" mode corner group check "WNS (ps)" "TNS (ps)" failing]
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set ::env(SLACK_MODE) $mode
            set ::env(SLACK_CORNER) $corner
            set channel [open "|openroad -no_init -exit -threads 4 [info script] 2>@1" r]
            while {[gets $channel line] >= 0} {
                if {[string match "slack *" $line]} {
                    puts [string range $line 6 end]
                } elseif {[string match "FAIL*" $line]} {
                    puts $line
                }
            }
            if {[catch {close $channel}]} {
                fail_now "the $mode mode at the $corner corner did not finish"
            }
        }
    }
    exit 0
}
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)

# Read the corner's libraries as the flow lists them
set objects [file join [file dirname $database] objects vars.tcl]
if {![file exists $objects]} {
    fail_now "$objects is missing, so the corner's library list is unknown"
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source $objects
source $::env(PLATFORM_TCL)
suppress_message STA 1140
suppress_message STA 1111

# Time the registers behind clock gates in shift mode too
source flow/icg_liberty.tcl
use_icg_liberty [file dirname $database]
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
    read_liberty $library
}
read_db $database

# Read the extracted parasitics, then the mode's constraints
# The port budgets take their reference clock arrival while the SDC is read,
# so the parasitics must be in by then. Read the other way round, the shift
# budgets sat 7.6 ps off sign-off's (r11).
set ::clock_tree_built 1
set spef [file join $::env(SLACK_SPEF_DIR) [dict get {slow SS.spef fast FF.spef} $corner]]
if {![file exists $spef]} {
    fail_now "$spef is missing"
}
read_spef $spef
read_sdc constraints/$mode.sdc
if {![file exists constraints/${mode}_pin_skew.sdc]} {
    fail_now "constraints/${mode}_pin_skew.sdc is missing"
}
read_sdc constraints/${mode}_pin_skew.sdc

# Report each clock's worst and total negative slack
set groups {}
foreach clock [get_clocks *] {
    lappend groups [get_name $clock]
}
lappend groups "path delay"
foreach check {max min} {
    foreach group $groups {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $check -path_group [list $group] -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq ""} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} continue
        puts [format "slack %-6s %-6s %-10s %-6s %10.1f %12.1f %8d" $mode $corner $group \
            [dict get {max setup min hold} $check] $worst $total $failing]
    }
}
