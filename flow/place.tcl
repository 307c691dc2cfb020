# ============================================================================
# place.tcl
# Timing-driven global and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/2_pdn.odb

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# The synthesis buffers go, repair_design rebuffers on placed wires. Every
# port gets a buffer of its own, clocks aside.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# The partition's output buffers beside their pins, fixed
if {$level eq "mullion_dec"} {
    source $::env(FLOW_DIR)/mullion_dec/output_buffers.tcl
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

if {$level eq "mullion_t1"} {
    source $::env(FLOW_DIR)/mullion_t1/capture.tcl
    source $::env(FLOW_DIR)/mullion_t1/merge.tcl
    source $::env(FLOW_DIR)/mullion_t1/reset.tcl
}

set_routing_layers -signal met1-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)

# The partition keeps none of the sizing and buffering that timing-driven
# placement does on its rough placements. With them kept, its first global
# route used 68.8% of the tracks and ended with an edge over in the context
# loop's region after fifty rounds; without them it used 63.8% and ended
# with none (R42).
set keep_resize [expr {$level eq "mullion_dec" ? 0.0 : 1.0}]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -keep_resize_below_overflow $keep_resize

# The partitions' test-mode reset along the south margin, and the
# read-back lanes in the margins
if {$level eq "mullion_t1"} {
    source $::env(FLOW_DIR)/mullion_t1/reset_lane.tcl
    source $::env(FLOW_DIR)/mullion_t1/lane.tcl
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched by location on the global placement, so that the
# lock-up latches and the shift wires are legalized and repaired with the
# rest.
source $::env(FLOW_DIR)/scan.tcl

# A buffer beside each partition input on the north and south edges
if {$level eq "mullion_t1"} {
    source $::env(FLOW_DIR)/mullion_t1/pin_buffers.tcl
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Sizing and buffering on the worst paths now, while cells can still move
# freely, leaves less to the repair after the clock tree.
repair_timing -setup -skip_last_gasp -max_passes 10
report_stage 3_place_repair

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# A tie cell beside some cells breaks npc.2 in the kit's rules, so it gets
# a site of space on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legalizing stretches some of the long wires that repair_design buffered,
# so their slew is repaired once more on the legal placement.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/3_place_check.rpt

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 3_place
write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def
