# ============================================================================
# reset.tcl
# Core reset stages by the pins they drive
# ============================================================================

source $::env(FLOW_DIR)/sites.tcl

# ----------------------------------------------------------------------------
# Reset stages
# ----------------------------------------------------------------------------

proc stage_flop {prefix} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[string match "$prefix.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != 1} {
        error "reset: [llength $flops] flops in $prefix, expected 1"
    }
    return [lindex $flops 0]
}

# The stage of partition N stands in the channel west of the partition,
# level with its reset pin, 20 um from the partition's edge.
foreach slice {0 1 2 3} {
    set partition [$block findInst u_dec$slice]
    set pin [$partition findITerm rst_core_n]
    if {$partition eq "NULL" || $pin eq "NULL"} {
        error "reset: no rst_core_n pin on u_dec$slice"
    }
    lassign [box_center [$pin getBBox]] pin_x pin_y
    set flop [stage_flop u_dec_reset_stage$slice]
    place_near $flop [expr {[[$partition getBBox] xMin] - round(20.0 * $dbu) - [[$flop getMaster] getWidth]}] $pin_y
    puts "reset: [$flop getName] by u_dec$slice/rst_core_n"
}

# The top's stage stands in the channel nearest the middle of the strip, at
# mid-height, so that its buffered fan-out reaches at most half the strip.
set die      [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $middle_y && [$box yMax] >= $middle_y} {
        lappend spans [list [$box xMin] [$box xMax]]
    }
}
set spans [lsort -integer -index 0 $spans]
set best {}
for {set index 0} {$index < [llength $spans] - 1} {incr index} {
    set low  [lindex $spans $index 1]
    set high [lindex $spans [expr {$index + 1}] 0]
    if {$high <= $low} {
        continue
    }
    set center [expr {($low + $high) / 2}]
    if {$best eq "" || abs($center - $middle_x) < abs($best - $middle_x)} {
        set best $center
    }
}
if {$best eq ""} {
    error "reset: no channel across the middle of the strip"
}
set flop [stage_flop u_top_reset_stage]
place_near $flop $best $middle_y
puts [format "reset: %s at %.1f um" [$flop getName] [expr {$best / double($dbu)}]]
