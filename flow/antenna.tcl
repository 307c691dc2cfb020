# ============================================================================
# antenna.tcl
# Gate area on the input pins of a LEF
# ============================================================================

# The SRAM LEF and OpenROAD's abstract of a hardened block carry no antenna
# values, so check_antennas would pass nets into them that break the rule
# in the GDS. Each input pin gets the gate area of a small cell input.
proc add_gate_area {source target} {
    set channel [open $source r]
    set text [read $channel]
    close $channel

    set lines {}
    set added 0
    foreach line [split $text "\n"] {
        lappend lines $line
        if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;\s*$} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
            incr added
        }
    }
    if {$added == 0} {
        error "antenna: no input pin found in $source"
    }

    file mkdir [file dirname $target]
    set channel [open $target.tmp w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    file rename -force $target.tmp $target
    puts "antenna: gate area added to $added input pins of [file tail $target]"
}
