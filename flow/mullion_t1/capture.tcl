# ============================================================================
# capture.tcl
# Read-data capture flops beside their SRAM pins
# ============================================================================

# Each SRAM read leaves half a cycle to its capture flop, and a data-out pin
# drives at most 27.6 fF. Left to global placement, capture flops and their
# clock buffers landed across the macro from their pins, and their nets and
# clock nets crossed the SRAMs, where no vertical layer is free. Every flop
# whose D input a dout pin drives is therefore placed on the free slot
# nearest its pin, outside the pin's edge, and kept there as FIRM.

set block      [ord::get_db_block]
set slot_width [[[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4] getWidth]
set search     120
set reach      40000

# Occupied spans at each row height, from the cells already placed (the
# taps)
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    dict lappend occupied [$cell yMin] [list [$cell xMin] [$cell xMax]]
}
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {spans low high} {
    foreach span $spans {
        if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Rows beyond the pin's edge and within reach of the pin, nearest first
proc rows_beyond {edge x y} {
    set found {}
    foreach entry $::row_list {
        lassign $entry row x0 y0 x1 y1
        if {$x < $x0 - $::reach || $x > $x1 + $::reach} {
            continue
        }
        set distance [expr {$edge eq "north" ? $y0 - $y : $y - $y1}]
        if {$distance >= 0 && $distance < $::reach} {
            lappend found [list $distance $entry]
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

set placed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![string match sky130_sram_* [[$macro getMaster] getName]]} {
        continue
    }
    set macro_box [$macro getBBox]
    foreach pin [$macro getITerms] {
        if {![regexp {^dout[01]\[[0-9]+\]$} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        set flop ""
        foreach sink [[$pin getNet] getITerms] {
            if {[[$sink getMTerm] getName] eq "D"} {
                set flop [$sink getInst]
            }
        }
        if {$flop eq ""} {
            error "capture: [$macro getName]/[[$pin getMTerm] getName] drives no flop"
        }

        set pin_box [$pin getBBox]
        set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set edge [expr {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? "north" : "south"}]
        set y_edge [expr {$edge eq "north" ? [$macro_box yMax] : [$macro_box yMin]}]
        set width  [[$flop getMaster] getWidth]

        # The free slot nearest the pin, over the four rows nearest its
        # edge. Each flop reserves the width of the largest size, so that
        # resizing later cannot make two fixed flops overlap.
        set best {}
        foreach entry [lrange [rows_beyond $edge $pin_x $y_edge] 0 3] {
            lassign $entry row x0 y0 x1 y1
            set spans [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
            set site  [[$row getSite] getWidth]
            set ideal [expr {$x0 + round(($pin_x - $width / 2 - $x0) / double($site)) * $site}]
            set row_distance [expr {$edge eq "north" ? $y0 - $y_edge : $y_edge - $y1}]
            for {set step 0} {$step <= $search} {incr step} {
                set found ""
                foreach x [list [expr {$ideal + $step * $site}] [expr {$ideal - $step * $site}]] {
                    set high [expr {$x + $slot_width}]
                    if {$x >= $x0 && $high <= $x1 && [span_free $spans $x $high]} {
                        set found $x
                        break
                    }
                }
                if {$found ne ""} {
                    set cost [expr {abs($found - $ideal) + $row_distance}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $found $y0 [$row getOrient]]
                    }
                    break
                }
            }
        }
        if {$best eq ""} {
            error "capture: no slot for [$flop getName] near [$macro getName]"
        }
        lassign $best cost x y orient
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + $slot_width}]]
        incr placed
    }
}
puts "capture: $placed capture flops placed beside their SRAM pins"
