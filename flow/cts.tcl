# ============================================================================
# cts.tcl
# Clock tree, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/3_place.odb

set_routing_layers -signal met1-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# A level with a clock script of its own builds its trunk there and names
# the nets below the trunk's taps in clock_leaf_nets. The tree builder then
# grows leaf trees from those taps only, and leaves the trunk as built. The
# partition's script builds its whole tree, gate clones included.
set clock_script $::env(FLOW_DIR)/$level/clock.tcl
if {$level eq "mullion_dec"} {
    source $clock_script
} elseif {[file exists $clock_script]} {
    source $clock_script
    clock_tree_synthesis -clk_nets $clock_leaf_nets -buf_list $clock_buffers \
        -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
} else {
    clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
        -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# A level's clock script may balance its taps once the leaf trees stand.
if {[llength [info procs match_clock_taps]] > 0} {
    match_clock_taps
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The SDC is read again so that the port delays count from the mean clock
# arrival at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode test_se}]
set bist_select [get_pins -quiet u_bist.u_collar_*.march_select_reg/Q]
if {[llength $bist_select] > 0} {
    unset_case_analysis $bist_select
}
estimate_parasitics -placement
report_stage 4_cts_tree
tee -file $report_dir/4_cts_skew.rpt {report_clock_skew}
tee -append -file $report_dir/4_cts_skew.rpt {report_clock_latency}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_clock_nets
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -max_passes 10

# Hold is repaired with a margin at both corners, since the tree and the
# routing still move arrival times. The shift paths from one flop's Q to the
# next one's SCD are the shortest, and test_se is free here, so they are
# repaired too.
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/4_cts_check.rpt

global_connect
estimate_parasitics -placement
report_stage 4_cts
write_db $level_dir/4_cts.odb
