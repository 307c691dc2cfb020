# ============================================================================
# sites.tcl
# Rows, free slots and drivers for cells placed by script
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The row of the list nearest y that holds a cell of the given width at x,
# or an empty string
proc nearest_row {rows x y width} {
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    return [lindex $best 1]
}

# The free slot nearest x on the row nearest y, clear of the cells already
# placed there (taps, capture flops)
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set row [nearest_row [$::block getRows] $x $y $width]
    if {$row eq ""} {
        error "sites: no row near [expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}] for [$inst getName]"
    }
    set row_y [[$row getBBox] yMin]
    set row_x [[$row getBBox] xMin]
    set site  [[$row getSite] getWidth]

    set taken {}
    foreach other [$::block getInsts] {
        if {![$other isPlaced] || [[$other getMaster] isBlock]} {
            continue
        }
        set box [$other getBBox]
        if {[$box yMin] == $row_y} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set ideal [expr {$row_x + round(($x - $row_x) / double($site)) * $site}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach slot [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]] {
            set free [expr {$slot >= $row_x && $slot + $width <= [[$row getBBox] xMax]}]
            foreach span $taken {
                if {$slot < [lindex $span 1] && $slot + $width > [lindex $span 0]} {
                    set free 0
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $slot $row_y
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "sites: no free slot near [expr {$x / double($::dbu)}] um for [$inst getName]"
}

# The cells whose outputs drive a net
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    return $drivers
}
