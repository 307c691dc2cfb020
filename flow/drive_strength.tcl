# ============================================================================
# drive_strength.tcl
# Drivers sized up over slew and capacitance limits
# ============================================================================

# Cells of the same function, weakest first: nand2_1, nand2_2, nand2_4 and
# nand2_8 are one kind.
proc drive_kind {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
        return {}
    }
    set kind {}
    foreach cell [get_lib_cells -quiet */${stem}*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> size] && [get_property $cell dont_use] == 0} {
            lappend kind [list $size $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $kind] {lindex $entry 1}]
}

# Cells that drive a pin over its slew or capacitance limit
proc drive_violators {} {
    sta::with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        foreach driver $pin {
            set cell [get_full_name [get_cells -of_objects $driver]]
            if {$cell ni $drivers} {
                lappend drivers $cell
            }
        }
    }
    return $drivers
}

# Each pass gives every such driver the next stronger cell of its kind.
# Returns the number of cells resized.
proc size_up_drivers {passes} {
    set resized 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set drivers [drive_violators]
        puts "drive: pass $pass, [llength $drivers] cells drive a pin over its limit"
        set before_pass $resized
        foreach name $drivers {
            set cell   [get_cells $name]
            set master [get_name [get_lib_cells -of_objects $cell]]
            set kind   [drive_kind $master]
            set next   [lindex $kind [expr {[lsearch -exact $kind $master] + 1}]]
            if {[lsearch -exact $kind $master] < 0 || $next eq ""} {
                puts "drive: $name ($master) has no stronger cell of its kind"
                continue
            }
            replace_cell $cell $next
            puts "drive: $name $master to $next"
            incr resized
        }
        if {$resized == $before_pass} {
            break
        }
    }
    puts "drive: $resized cells resized for slew and capacitance"
    return $resized
}
