# ============================================================================
# trunk_routes.tcl
# Guides of the clk_core trunk on met5
# ============================================================================

# The global router counts every layer over a partition or an SRAM as
# full, so it sent each trunk net that crosses a partition round it
# through a margin, with up to 1.1 mm of met4 on a 0.7 mm net. Only the
# net of slice 3, which crosses no block, ran straight, and u_dec1's clock
# pin arrived 0.26 ns after u_dec3's at ss (R49). The partitions and the
# SRAMs leave met5 free, so each trunk net is given guides of its own: a
# stack at each pin and a met5 band between two straps along the trunk.
# The detailed router and every later routing of the top keep them.

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/5_1_grt.odb 0

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set guides $level_dir/route.guide

set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set step   [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
if {$step <= 0 || [lindex $grid_x 1] - [lindex $grid_x 0] != $step} {
    error "trunk_routes: GCells are not square ($step)"
}
set columns [llength $grid_x]
set rows    [llength $grid_y]

proc clamp {value low high} {
    return [expr {max($low, min($high, $value))}]
}

# ----------------------------------------------------------------------------
# Band
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/mullion_t1/trunk.tcl
set trunk [trunk_nets $block]
lassign [trunk_band $block $trunk] low high
set band_low  [expr {int(ceil(double($low) / $step))}]
set band_high [expr {int(floor(double($high) / $step)) - 1}]
if {$band_high - $band_low < 2} {
    error "trunk_routes: [expr {($high - $low) / double($dbu)}] um of free met5 at the trunk, too little"
}
puts [format "trunk_routes: band rows %d to %d (%.2f to %.2f um)" $band_low $band_high \
          [expr {$band_low * $step / double($dbu)}] [expr {($band_high + 1) * $step / double($dbu)}]]

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# Boxes as {layer column_low row_low column_high row_high}
proc net_boxes {net} {
    global band_low band_high step columns rows
    set boxes {}
    set first $columns
    set last  0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set column [expr {$x / $step}]
        set row    [expr {$y / $step}]
        set west   [clamp [expr {$column - 1}] 0 [expr {$columns - 2}]]
        set east   [clamp [expr {$column + 1}] 0 [expr {$columns - 2}]]
        set south  [clamp [expr {$row - 1}] 0 [expr {$rows - 2}]]
        set north  [clamp [expr {$row + 1}] 0 [expr {$rows - 2}]]
        foreach layer {li1 met1 met2 met3} {
            lappend boxes [list $layer $west $south $east $north]
        }
        lappend boxes [list met4 $west [expr {min($south, $band_low)}] $east [expr {max($north, $band_high)}]]
        set first [expr {min($first, $west)}]
        set last  [expr {max($last, $east)}]
    }
    lappend boxes [list met5 $first $band_low $last $band_high]
    return $boxes
}

set lines [dict create]
foreach net $trunk {
    set name [$net getName]
    $net clearGuides
    set entries {}
    foreach box [net_boxes $net] {
        lassign $box layer_name west south east north
        set layer [$tech findLayer $layer_name]
        set x0 [expr {$west * $step}]
        set y0 [expr {$south * $step}]
        set x1 [expr {($east + 1) * $step}]
        set y1 [expr {($north + 1) * $step}]
        odb::dbGuide_create $net $layer $layer [odb::Rect rect_${name}_$layer_name $x0 $y0 $x1 $y1] 0
        lappend entries "$x0 $y0 $x1 $y1 $layer_name"
    }
    dict set lines $name $entries
    puts [format "trunk_routes: %s on met5 from %.1f to %.1f um" $name \
              [expr {[lindex [split [lindex $entries end]] 0] / double($dbu)}] \
              [expr {[lindex [split [lindex $entries end]] 2] / double($dbu)}]]
}

# The guide file of the global route, with the trunk's entries replaced
set channel [open $guides]
set text [read $channel]
close $channel
set output {}
set replaced 0
set skip 0
set name ""
foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$skip} {
        if {$trimmed eq ")"} {
            set skip 0
        }
        continue
    }
    if {$name ne "" && $trimmed eq "(" && [dict exists $lines $name]} {
        lappend output "(" {*}[dict get $lines $name] ")"
        incr replaced
        set skip 1
        set name ""
        continue
    }
    set name [expr {$trimmed ni {( )} ? $trimmed : ""}]
    lappend output $line
}
if {$replaced != [dict size $lines]} {
    error "trunk_routes: $replaced of [dict size $lines] trunk nets found in $guides"
}
set channel [open $guides w]
puts -nonewline $channel [join $output \n]
close $channel

write_db $level_dir/5_1_grt.odb
