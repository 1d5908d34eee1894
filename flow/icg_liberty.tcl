# Clock gate arcs for scan shift

# Point the corner library lists at copies without the ICG's arc condition
# The kit's ICG cells put the condition (ENA) + (!ENA * SE) on the arc from
# CLK to GCLK. With SE held at 1 in shift mode, OpenSTA passes no rising edge
# through the gate, so every register behind a clock gate goes untimed. The
# copies drop that one line and leave the rest of each library as it is.
proc use_icg_liberty {build} {
    file mkdir $build/liberty
    foreach list_name {SLOW_LIB_FILES FAST_LIB_FILES} {
        set libraries {}
        foreach library $::env($list_name) {
            lappend libraries [icg_liberty_copy $library $build/liberty]
        }
        set ::env($list_name) $libraries
    }
}

proc icg_liberty_copy {library folder} {
    set channel [open $library rb]
    if {[string match *.gz $library]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    if {![string match "*cell (ICG*" $text]} {
        return $library
    }

    # Drop the condition of the CLK to GCLK arc
    set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    set count [regsub -all $pattern $text {\1} text]
    set cells [regexp -all {cell \(ICG} $text]
    if {$count != $cells} {
        error "$library: $count ICG arc conditions dropped for $cells ICG cells"
    }

    # Write the copy once for its content
    set copy [file join $folder [file rootname [file tail [string map {.gz {}} $library]]].lib]
    if {![file exists $copy] || [icg_liberty_text $copy] ne $text} {
        set channel [open $copy.new wb]
        puts -nonewline $channel $text
        close $channel
        file rename -force $copy.new $copy
    }
    puts "ICG arc conditions: $count dropped in [file tail $copy]"
    return $copy
}

proc icg_liberty_text {path} {
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    return $text
}
