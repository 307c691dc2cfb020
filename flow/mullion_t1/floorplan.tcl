# ============================================================================
# floorplan.tcl
# Strip outline, SRAM columns, partitions and pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/synth.v

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Hard objects
# ----------------------------------------------------------------------------

# Each slice N is found by name: the partition u_decN and the SRAM macros
# inside the wrappers u_segmemN and u_coefmemN.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_(segmem|coefmem)([0-3])\.} $name -> kind slice] && [[$inst getMaster] isBlock]} {
        set macro($kind,$slice) $inst
    } elseif {[regexp {^u_dec([0-3])$} $name -> slice]} {
        set macro(dec,$slice) $inst
    }
}
foreach slice {0 1 2 3} {
    foreach kind {segmem coefmem dec} {
        if {![info exists macro($kind,$slice)]} {
            error "floorplan: no $kind macro found for slice $slice"
        }
    }
}

set sram_master [$macro(segmem,0) getMaster]
set dec_master  [$macro(dec,0) getMaster]
set sram_width  [expr {[$sram_master getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set dec_width   [expr {[$dec_master getWidth]   / double($dbu)}]
set dec_height  [expr {[$dec_master getHeight]  / double($dbu)}]

# ----------------------------------------------------------------------------
# Strip geometry
# ----------------------------------------------------------------------------

set row_height    2.72
set site_width    0.46
set margin_x      [expr {6 * $site_width}]
set margin_y      $row_height
set west_region   250.0
# Each channel carries the partition's descriptor and sample buses, the
# coefficient SRAM's write data and the port 0 read data of both SRAMs to
# the collar in the gap, all upright. At 60 um they overflowed global
# routing, and wires were sent across the macros.
set channel       78.0
# Margins of 75 and 105 um overflowed global routing by 44,496 edges, with
# the margins' buses sent across the SRAMs and partitions. At 150 um each
# the overflow fell to 1,819 edges.
set north_margin  150.0
set south_margin  150.0
set column_gap    $::env(TOP_COLUMN_GAP)

# SRAM top edges lie 0.8 um above a multiple of 6.9 um. Other offsets
# overflowed in global routing over the macro's pins.
set sram_grid   6.9
set sram_offset 0.8

set coef_top    [expr {ceil(($margin_y + $south_margin + $sram_height - $sram_offset) / $sram_grid) * $sram_grid + $sram_offset}]
set coef_bottom [expr {$coef_top - $sram_height}]
set seg_top     [expr {round(($coef_top + $column_gap + $sram_height - $sram_offset) / $sram_grid) * $sram_grid + $sram_offset}]
set seg_bottom  [expr {$seg_top - $sram_height}]

# Partitions are centred on their column, on the row grid so that their
# met3 pins stay on the top's tracks, and on the met4 pitch in x.
set dec_bottom [snap [expr {($coef_bottom + $seg_top - $dec_height) / 2}] $row_height]

set rows        [expr {int(ceil(($seg_top + $north_margin - $margin_y) / $row_height))}]
set core_top    [expr {$margin_y + $rows * $row_height}]
set die_height  [expr {$core_top + $margin_y}]

set x [expr {$margin_x + $west_region}]
foreach slice {0 1 2 3} {
    set column_x($slice) [snap $x 0.92]
    set dec_x($slice)    [snap [expr {$column_x($slice) + $sram_width + $channel}] 0.92]
    set x [expr {$dec_x($slice) + $dec_width + $channel}]
}

# The last partition is flush with the core's east edge, so that no short
# rows without taps remain beside it.
set core_right [expr {$dec_x(3) + $dec_width}]
set die_width  [expr {$core_right + $margin_x}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

puts [format "floorplan: die %.2f x %.2f um, column %.2f to %.2f um, partition %.2f x %.2f um" \
    $die_width $die_height $coef_bottom $seg_top $dec_width $dec_height]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Places an instance so that its bounding box starts at x, y.
proc place_block {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [um $x] - [$box xMin]}] [expr {2 * [um $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# segmem N is mirrored about x, so that port 0 data faces the north margin
# and dout1 the gap. coefmem N is mirrored about y, so that port 0 control
# faces the partition and dout1 the gap.
foreach slice {0 1 2 3} {
    place_block $macro(segmem,$slice)  $column_x($slice) $seg_bottom  MX
    place_block $macro(coefmem,$slice) $column_x($slice) $coef_bottom MY
    place_block $macro(dec,$slice)     $dec_x($slice)    $dec_bottom  R0
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Logic placed in the channels between hard objects congests their mouths.
# Soft blockages keep the placer out and leave room for buffers.
set column_low  [expr {min($coef_bottom, $dec_bottom)}]
set column_high [expr {max($seg_top, $dec_bottom + $dec_height)}]
foreach slice {0 1 2 3} {
    set west_edge [expr {$column_x($slice) + $sram_width}]
    create_blockage -soft -region [list $west_edge $column_low $dec_x($slice) $column_high]
    if {$slice < 3} {
        set east_edge [expr {$dec_x($slice) + $dec_width}]
        create_blockage -soft -region [list $east_edge $column_low $column_x([expr {$slice + 1}]) $column_high]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_group {names edge from to} {
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to] -group -order
}

# Segment input on the north edge, ending at the middle of the strip. The
# dispatcher stands by these pins in the north margin, from where its write
# bus reaches the first and the last segment SRAM alike. Packed at the
# minimum distance, the 154 coefficient pins overflowed global routing
# above them, so the segment pins too stand 12 met2 tracks apart.
set met2_pitch  0.46
set pin_pitch   [expr {12 * $met2_pitch}]
set seg_pins    [concat [port_bits seg_valid] [port_bits seg_last] [port_bits seg_data*] [port_bits seg_ready]]
set coef_pins   [concat [port_bits coef_ready] [port_bits coef_valid] [port_bits coef_tag*] [port_bits coef_data*]]

proc spread_pins {names y first pitch} {
    set track $::met2_pitch
    set x [expr {(floor($first / $track) + 0.5) * $track}]
    foreach name $names {
        place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.14 0.49} \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

spread_pins $seg_pins $die_height \
    [expr {$die_width / 2 - 20 - [llength $seg_pins] * $pin_pitch}] $pin_pitch

# Coefficient output on the south edge, spread evenly over the east half in
# the order of the merger's output registers, which stand at their pins.
# Packed under coefmem2, the merger filled the south margin there and the
# SRAM's own nets were sent across the macro. No pin stands within 40 um of
# a partition's out_ pins, where its bus comes down to the lanes.
set coef_clear 40.0
set coef_spans [list [list [expr {$die_width / 2 + 20}] [expr {$core_right - 20}]]]
foreach slice {0 1 2 3} {
    set out_x {}
    foreach pin [$macro(dec,$slice) getITerms] {
        if {[string match out_* [[$pin getMTerm] getName]]} {
            set box [$pin getBBox]
            lappend out_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set low  [expr {[tcl::mathfunc::min {*}$out_x] - $coef_clear}]
    set high [expr {[tcl::mathfunc::max {*}$out_x] + $coef_clear}]
    set kept {}
    foreach span $coef_spans {
        lassign $span from to
        if {$high <= $from || $low >= $to} {
            lappend kept $span
            continue
        }
        if {$low > $from} {
            lappend kept [list $from $low]
        }
        if {$high < $to} {
            lappend kept [list $high $to]
        }
    }
    set coef_spans $kept
}

set coef_length [tcl::mathop::+ {*}[lmap span $coef_spans {expr {[lindex $span 1] - [lindex $span 0]}}]]
set coef_step   [expr {$coef_length / ([llength $coef_pins] - 1)}]
set offset 0.0
set span_index 0
foreach name $coef_pins {
    while {$offset > [lindex $coef_spans $span_index 1] - [lindex $coef_spans $span_index 0] + 1e-6} {
        set offset [expr {$offset - ([lindex $coef_spans $span_index 1] - [lindex $coef_spans $span_index 0])}]
        incr span_index
    }
    set x [expr {[lindex $coef_spans $span_index 0] + $offset}]
    set x [expr {(floor($x / $met2_pitch) + 0.5) * $met2_pitch}]
    place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.14 0.49} \
        -force_to_die_boundary
    set offset [expr {$offset + $coef_step}]
}

# West edge: clk_core in the middle, where the clock trunk starts, the
# register port above it and the test pins level with the south margin.
# Level with the gap of column 0, the partitions' scan nets ran through
# that gap and took their buffers there, where global routing overflowed
# (R23). From the margin they run east below the SRAMs and turn north in
# the channels to the partitions' pins.
set middle [expr {$die_height / 2}]
place_pin -pin_name clk_core -layer met3 -location [list 0 [snap $middle 0.68]] \
    -pin_size {0.30 0.30} -force_to_die_boundary
pin_group [concat [port_bits clk_reg] [port_bits rst_reg_n] [port_bits reg_*]] left \
    [expr {$middle + 20}] [expr {$middle + 300}]
pin_group [concat [port_bits rst_core_n] [port_bits test_mode] [port_bits test_se] \
               [port_bits scan_in*] [port_bits scan_out*]] left \
    [expr {$column_low - 140}] [expr {$column_low - 10}]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps and netlist cleanup
# ----------------------------------------------------------------------------

# Rows stop 5 um short of every hard object, so that the pins on its edges
# keep room for access.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 5 -halo_width_y 5

foreach port {LO HI} {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/$port] 0]
}
repair_timing -setup -sequence unbuffer,sizeup,swap -skip_last_gasp

report_stage 2_floorplan
write_db $level_dir/2_floorplan.odb
