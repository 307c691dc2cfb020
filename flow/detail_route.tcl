# ============================================================================
# detail_route.tcl
# Detailed routing and antenna check
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/5_1_grt.odb

# Detailed routing is most of the flow's time and scales with threads. Its
# result depends on the count, which is pinned here.
set_thread_count 8

set_routing_layers -signal met1-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)
read_guides $level_dir/route.guide

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/routing.tcl
route_with_antenna_pass 5_2_route 0

# ----------------------------------------------------------------------------
# Antenna pass
# ----------------------------------------------------------------------------

# Started on the routed partition after 444 diodes, the router stalled at
# 200 met1 shorts, with iterations of 17 minutes on one thread (R26). The
# nets of the diodes and of the cells that they moved take fresh guides,
# every other net keeps its own, and the level is routed again whole, as
# in the ECO rounds.
if {[ant::antenna_violation_count] > 0} {
    set block  [ord::get_db_block]
    set kept   [guide_lines]
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [$inst getLocation]
    }

    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    puts "route: [llength $changed] cells added or moved by the antenna repair"
    reroute_on_guides 5_2_route $kept [nets_of_cells $changed]
    route_with_antenna_pass 5_2_route 0
}

global_connect
write_db $level_dir/5_2_route.odb
