# ============================================================================
# leaf.tcl
# The quad context loop's window registers on one clock leaf
# ============================================================================

# After its ECO rounds the partition missed setup by 0.039 ns on
# u_vlc.window[1] to window[2] and by 0.034 ns to window[4], on the flow's
# extraction and at sign-off alike (R27). The window's seven registers sat
# on two leaves of the tree: window[0] and [1] on one, window[2] to [6] on
# the other. The two leaves share their path only down to the level above
# them, so the late launch and the early capture kept about 0.28 ns apart
# at the slow corner, of which the reconvergence credit took back 0.20 ns.
# On one leaf the whole clock path of a window-to-window path is shared.
# Each window register is therefore moved to the leaf that clocks most of
# them; no buffer is added and no arrival target set. On R27's third-round
# database this stage moved window[0] and [1] and routed the two leaf nets
# in place with no router violation and no antenna net; on the flow's
# extraction the partition then read +0.02 ns (u_context.g_ring[0].
# entry[24], launched by window[1]), window[2] +0.04 ns and hold +0.10 ns
# (trial before this stage was made part of the flow).
#
# LEAF_INPUT names the input stage; the stage writes 5_4_leaf.

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/$::env(LEAF_INPUT).odb
set_thread_count 8

set block [ord::get_db_block]
set_routing_layers -signal met1-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)

estimate_parasitics -placement
read_spef -corner slow $level_dir/$::env(LEAF_INPUT)_slow.spef
read_spef -corner fast $level_dir/$::env(LEAF_INPUT)_fast.spef
report_stage 5_4_leaf_before

# ----------------------------------------------------------------------------
# Leaf of every window register
# ----------------------------------------------------------------------------

set pins [get_pins -quiet {u_vlc.window[*]_reg/CLK}]
if {[llength $pins] != 7} {
    error "leaf: [llength $pins] window register clock pins found, 7 expected"
}
set count [dict create]
set net_of [dict create]
foreach pin $pins {
    set net [get_name [get_nets -of_objects $pin]]
    dict set net_of [get_full_name $pin] $net
    dict incr count $net
}
set target ""
set most 0
foreach net [lsort [dict keys $count]] {
    puts "leaf: [dict get $count $net] window registers on $net"
    if {[dict get $count $net] > $most} {
        set most [dict get $count $net]
        set target $net
    }
}

source $::env(FLOW_DIR)/routing.tcl
set kept [guide_lines]
set changed [dict create]
foreach pin $pins {
    set name [get_full_name $pin]
    set net [dict get $net_of $name]
    if {$net eq $target} {
        continue
    }
    disconnect_pin $net $pin
    connect_pin $target $pin
    puts "leaf: $name moved from $net to $target"
    dict set changed $net [$block findNet $net]
    dict set changed $target [$block findNet $target]
}

if {[dict size $changed] == 0} {
    puts "leaf: every window register is on $target already"
} else {
    # The two leaf nets take fresh guides and new wires; every other net
    # keeps its guides and its wires.
    merge_fresh_guides 5_4_leaf $kept $changed
    puts "leaf: [unroute_nets $changed] leaf nets routed again in place"
    route_with_antenna_pass 5_4_leaf 3
    global_connect
}

check_placement -verbose -report_file_name $report_dir/5_4_leaf_check.rpt
write_db $level_dir/5_4_leaf.odb
