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
route_with_antenna_pass 5_2_route

global_connect
write_db $level_dir/5_2_route.odb
