# ============================================================================
# output_buffers.tcl
# Each output port's buffer beside its pin
# ============================================================================

# The top's antenna check reads only the partition's abstract, which shows
# neither the metal inside the partition nor the driver behind a pin. With
# the port buffers where global placement put them, 400 to 540 um from
# their pins, a top net into a gate carried that inner wire too, and the
# GDS broke the rule on met3 and met4 while check_antennas passed at both
# levels. Each buffer now stands on the free site nearest its pin before
# global placement, fixed, so the inner part of every output net is a stub
# of a few microns joined to its driver on met1 or met2, and the long wire
# is the top's, where its check and repair see it. The buffers then also
# drive the top's long nets from the edge.
#
# Sourced by place.tcl after buffer_ports, when only the taps are placed.

source $::env(FLOW_DIR)/sites.tcl

set core [$block getCoreArea]

# Free spans of each row, keyed by its y
set row_taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free site nearest (x, y) over the rows within reach, by the distance
# along x and y
proc nearest_free_site {width x y reach} {
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        set taken {}
        if {[dict exists $::row_taken $row_y]} {
            set taken [dict get $::row_taken $row_y]
        }
        set ideal [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            set found 0
            foreach slot [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]] {
                if {$slot < [$box xMin] || $slot + $width > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $taken {
                    if {$slot < [lindex $span 1] && $slot + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set cost [expr {abs($slot - $x) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row $slot]
                    }
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
    }
    return $best
}

set reach       [expr {40 * $dbu}]
set moved       0
set farthest    0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
        continue
    }
    set buffer [lindex $drivers 0]
    if {[[$buffer getMaster] getName] ne "sky130_fd_sc_hd__buf_4"} {
        continue
    }

    # The pin's centre, brought inside the core
    lassign [box_center [$bterm getBBox]] x y
    set width [[$buffer getMaster] getWidth]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]

    set best [nearest_free_site $width $x $y $reach]
    if {$best eq ""} {
        error "output_buffers: no free site within 40 um of [$bterm getName]"
    }
    lassign $best cost row slot
    set row_y [[$row getBBox] yMin]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $slot $row_y
    $buffer setPlacementStatus FIRM
    dict lappend row_taken $row_y [list $slot [expr {$slot + $width}]]
    set farthest [expr {max($farthest, $cost)}]
    incr moved
}
if {$moved == 0} {
    error "output_buffers: no output port buffer found"
}
puts [format "output_buffers: %d output buffers beside their pins, the farthest %.1f um away" \
    $moved [expr {$farthest / double($dbu)}]]
