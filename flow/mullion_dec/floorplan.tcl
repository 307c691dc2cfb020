# ============================================================================
# floorplan.tcl
# Decoder partition outline, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/synth.v

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The partition is as tall as the SRAM column beside it, and its width
# follows from the cell area at the target utilization. The outline was
# fixed at RTL freeze from the synthesized cell area then, so later RTL
# changes fill it a little more instead of widening the strip, whose area
# is a goal of the specification.
set utilization  $::env(DEC_UTILIZATION)
set freeze_area  $::env(DEC_FREEZE_CELL_AREA)
set sram_height  $::env(SRAM_HEIGHT)
set column_gap   $::env(COLUMN_GAP)

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite unithd]] ne "NULL"} break
}
set site_width  [expr {[$site getWidth]  / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set column_height [expr {2 * $sram_height + $column_gap}]
set rows          [expr {int($column_height / $row_height)}]
set core_height   [expr {$rows * $row_height}]
set margin_y      $row_height
set margin_x      [expr {6 * $site_width}]
set pitch_x       [expr {2 * $site_width}]
set core_width    [expr {ceil($freeze_area / $utilization / $core_height / $pitch_x) * $pitch_x}]
set die_width     [expr {$core_width + 2 * $margin_x}]
set die_height    [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%% of the core" [expr {100.0 * $cell_area / $core_width / $core_height}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Heights on the west edge follow the SRAM column at the top: coefficient
# SRAM in the south, the capture-flop gap, segment SRAM in the north.
set coef_bottom $margin_y
set gap_bottom  [expr {$coef_bottom + $sram_height}]
set gap_top     [expr {$gap_bottom + $column_gap}]

proc pin_group {names edge from to} {
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to] -group -order
}

# Segment SRAM port 1: the address faces the port 1 pins near the top of
# the macro, the read data comes from the capture flops above the gap.
pin_group [concat [port_bits segmem_rd_en] [port_bits segmem_rd_addr*]] left \
    [expr {$gap_top + 0.70 * $sram_height}] [expr {$gap_top + 0.90 * $sram_height}]
pin_group [port_bits segmem_rd_data*] left \
    [expr {$gap_top + 0.02 * $sram_height}] [expr {$gap_top + 0.25 * $sram_height}]

# Clock, reset and test in the gap, where the slice's clock tap stands,
# with the coefficient SRAM's port 1 control that crosses the gap westward.
pin_group [concat [port_bits coefmem_rd_addr*] [port_bits coefmem_rd_en] \
               [port_bits scan_out*] [port_bits test_se] [port_bits clk_core] \
               [port_bits rst_core_n] [port_bits test_mode] [port_bits scan_in*]] left \
    [expr {$gap_bottom + 2}] [expr {$gap_top - 2}]

# Coefficient SRAM: read data below the gap, write control beside the
# macro's port 0 control, write data low, toward din0 on its south edge.
pin_group [port_bits coefmem_rd_data*] left \
    [expr {$gap_bottom - 0.25 * $sram_height}] [expr {$gap_bottom - 0.02 * $sram_height}]
pin_group [concat [port_bits coefmem_wr_en] [port_bits coefmem_wr_addr*]] left \
    [expr {$coef_bottom + 0.30 * $sram_height}] [expr {$coef_bottom + 0.48 * $sram_height}]
pin_group [port_bits coefmem_wr_data*] left \
    [expr {$coef_bottom + 0.02 * $sram_height}] [expr {$coef_bottom + 0.26 * $sram_height}]

# Descriptor from the dispatcher in the north margin, samples to the merger
# in the south margin.
pin_group [port_bits block_*] top 10 [expr {$die_width / 2}]
pin_group [port_bits out_*] bottom 10 [expr {$die_width / 2}]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps and netlist cleanup
# ----------------------------------------------------------------------------

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

foreach port {LO HI} {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/$port] 0]
}

# Without wires this only resizes and removes ABC's buffers on the
# worst paths, so that placement starts from a cleaner netlist.
repair_timing -setup -sequence unbuffer,sizeup,swap -skip_last_gasp

report_stage 2_floorplan
write_db $level_dir/2_floorplan.odb
