# ============================================================================
# clock_groups.tcl
# Clock sink groups and driver clones
# ============================================================================

proc sink_point {iterm} {
    lassign [$iterm getAvgXY] placed x y
    return [list $x $y $iterm]
}

# A group is halved across its longer side until it holds at most limit
# sinks within a square of the given side.
proc split_sinks {points limit side} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $limit && max($width, $height) <= $side} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width > $height ? 0 : 1}] $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $limit $side] \
                [split_sinks [lrange $sorted $half end] $limit $side]]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc place_near {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A copy of driver on the same inputs, which takes over the sinks of points
# and stands at their centre
proc clone_driver {driver output points suffix} {
    set clone [odb::dbInst_create $::block [$driver getMaster] [$driver getName]_$suffix]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $::block [$output getName]_$suffix]
    $net setSigType CLOCK
    foreach iterm [$clone getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach point $points {
        set sink [lindex $point 2]
        $sink disconnect
        $sink connect $net
    }
    place_near $clone [centroid $points]
    return $clone
}

proc loads_of {net driver} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            lappend points [sink_point $iterm]
        }
    }
    return $points
}

# Clock gates whose clock pin is on the named net
proc clock_gates {net_name} {
    set gates {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} {
            lappend gates [sta::sta_to_db_inst $cell]
        }
    }
    return $gates
}

# A gate and one copy for each further group of its registers, each among
# its own group; returns the gate and its copies
proc clone_gate {gate limit side} {
    set output [[$gate findITerm GCLK] getNet]
    set groups [split_sinks [loads_of $output $gate] $limit $side]
    place_near $gate [centroid [lindex $groups 0]]
    set copies [list $gate]
    set index 0
    foreach group [lrange $groups 1 end] {
        lappend copies [clone_driver $gate $output $group clone[incr index]]
    }
    return $copies
}

