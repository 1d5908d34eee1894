# Block views for chip integration

# Usage: VIEWS_DATABASE=build/flow/droute.odb [VIEWS_DIR=build/views] [VIEWS_SPEF_DIR=dir]
#        openroad -no_init -exit -threads 2 scripts/write_views.tcl
# The script runs itself once for the physical views and once for each corner,
# so that a timing model is written with only its own corner's libraries loaded.

set design queenfish_hre

proc fail_now {message} {
    puts "FAIL: $message"
    exit 1
}

proc step {text} {
    puts "[clock format [clock seconds] -format %T] $text"
}

# Resolve the paths, then work from the top of the checkout
if {![info exists ::env(VIEWS_DATABASE)] || $::env(VIEWS_DATABASE) eq ""} {
    fail_now "give the routed database in VIEWS_DATABASE"
}
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set database [file normalize $::env(VIEWS_DATABASE)]
set views [file normalize [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "$root/build/views"}]]
cd $root

if {![file exists $database]} {
    fail_now "database $database is missing"
}

# Read the flow's variables next to the database
set objects [file join [file dirname $database] objects vars.tcl]
if {![file exists $objects]} {
    fail_now "$objects is missing, so the libraries and the kit are unknown"
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source $objects
set top_layer $::env(MAX_ROUTING_LAYER)

# Run each session in a process of its own
if {![info exists ::env(VIEWS_SESSION)]} {
    set corner_libraries {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
    dict for {corner variable} $corner_libraries {
        if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
            fail_now "$variable is empty or missing in $objects, so the $corner libraries are unknown"
        }
        foreach library $::env($variable) {
            if {![file exists $library]} {
                fail_now "$corner library $library is missing"
            }
        }
    }
    if {[info exists ::env(VIEWS_SPEF_DIR)] && $::env(VIEWS_SPEF_DIR) ne ""} {
        set ::env(VIEWS_SPEF_DIR) [file normalize $::env(VIEWS_SPEF_DIR)]
        foreach name {SS.spef FF.spef} {
            if {![file exists [file join $::env(VIEWS_SPEF_DIR) $name]]} {
                fail_now "[file join $::env(VIEWS_SPEF_DIR) $name] is missing"
            }
        }
    }

    # Clear the earlier views, so that a failed run leaves none from another database
    file mkdir $views
    foreach name [list $design.lef ${design}_slow.lib ${design}_fast.lib $design.v ${design}_pg.v] {
        file delete [file join $views $name]
    }

    set ::env(VIEWS_DATABASE) $database
    set ::env(VIEWS_DIR) $views
    set threads [ord::thread_count]
    step "database $database, views in $views, $threads threads"
    foreach session {physical slow fast} {
        puts "== $session"
        set start [clock seconds]
        set ::env(VIEWS_SESSION) $session
        set channel [open "|openroad -no_init -exit -threads $threads $script 2>@1" r]
        while {[gets $channel line] >= 0} {
            if {![regexp {^(OpenROAD |Features |This program |Components |\[INFO (ORD|ODB))} $line]} {
                puts $line
            }
        }
        if {[catch {close $channel}]} {
            fail_now "the $session session stopped"
        }
        step "$session session done in [expr {[clock seconds] - $start}] s"
    }

    # Compare the pins of the two timing models
    foreach corner {slow fast} {
        set file [open [file join $views ${design}_$corner.lib]]
        set pins($corner) [lsort [regexp -all -inline {pin\("[^"]+"\)} [read $file]]]
        close $file
    }
    if {$pins(slow) ne $pins(fast)} {
        fail_now "the slow and fast models have different pins"
    }
    step "slow and fast models both have [llength $pins(slow)] pins"
    step "views written to $views"
    exit 0
}
set session $::env(VIEWS_SESSION)

# Physical views
if {$session eq "physical"} {
    read_db $database
    set block [ord::get_db_block]
    set ports [llength [$block getBTerms]]
    step "database read, $ports ports"

    # Write the abstract
    # Every layer the block uses is blocked over the extent of its shapes, so
    # the top-level router reaches the block only at its pins and crosses it
    # above the top layer.
    set lef [file join $views $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set text [read $file]
    close $file
    set lef_pins [llength [regexp -all -inline -line {^\s*PIN\s+\S+} $text]]
    set layers [lsort -unique [lmap line [regexp -all -inline -line {^\s*LAYER\s+\S+} $text] {lindex $line 1}]]
    step "abstract written, $lef_pins pins, layers [join $layers {, }]"
    if {$lef_pins != $ports} {
        fail_now "the abstract has $lef_pins pins for $ports ports"
    }
    set tech [ord::get_db_tech]
    set top_number [[$tech findLayer $top_layer] getNumber]
    foreach layer $layers {
        if {[[$tech findLayer $layer] getNumber] > $top_number} {
            fail_now "the abstract uses $layer, above the top layer $top_layer"
        }
    }

    # Find the physical-only masters
    # Fillers, taps and decaps have no signal pin, and no liberty is loaded
    # here, so the master's type and pins decide.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH} || [string match ENDCAP* $type] || (!$signal && ![$master isBlock])} {
                lappend physical [$master getName]
            }
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical} {
            incr removed
        }
    }
    step "$removed physical-only instances of [llength [$block getInsts]] left out of the netlists"

    # Write the netlists
    write_verilog -remove_cells $physical [file join $views $design.v]
    write_verilog -include_pwr_gnd -remove_cells $physical [file join $views ${design}_pg.v]
    step "netlists written"
    exit 0
}

# Timing model of one corner
set corner $session
source $::env(PLATFORM_TCL)
suppress_message STA 1140
suppress_message STA 1111
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
step "database and [llength $libraries] $corner libraries read"

# Read or estimate the parasitics
if {[info exists ::env(VIEWS_SPEF_DIR)] && $::env(VIEWS_SPEF_DIR) ne ""} {
    set spef [file join $::env(VIEWS_SPEF_DIR) [dict get {slow SS.spef fast FF.spef} $corner]]
    read_spef $spef
    step "parasitics read from $spef"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    step "parasitics estimated from global routing"
} else {
    estimate_parasitics -placement
    step "parasitics estimated from placement"
}

# Read the functional constraints without the port drivers
# The model would count the input ports' driving cells into its arcs, the
# clock ports' into every one. OpenSTA keeps a driving cell through a later
# set_drive or set_input_transition, so set_driving_cell is skipped while the
# SDC is read, which leaves every input port ideal.
set ::clock_tree_built 1
set undriven 0
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
    incr ::undriven [llength [lindex $args end]]
}
read_sdc constraints/func.sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
step "functional constraints read, driving cell left off $undriven ports"

# Write the model
# The model carries none of the SDC's timing derates and no clock
# uncertainty, so the top level must apply its own to the block's arcs.
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
step "$corner model written"
exit 0
