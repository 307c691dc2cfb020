# ============================================================================
# global_route.tcl
# Global routing, repair on routed estimates, antenna diodes
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal met1-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)

# The lower layers lose most of their tracks to pin access and the met1
# rails, so they are given less capacity than the upper ones. The partition
# overflowed by 3,093 edges with 0.60, 0.45, 0.20 and 0.15 on met1 to met4,
# spread thinly over all four layers.
set layers      {met1 met2 met3 met4 met5}
set adjustments {0.45 0.30 0.15 0.10 0.10}
set top_index   [lsearch $layers $::env(MAX_LAYER)]
foreach layer [lrange $layers 0 $top_index] adjustment [lrange $adjustments 0 $top_index] {
    set_global_routing_layer_adjustment $layer $adjustment
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The top goes on with the overflow at its macro pins (routing.tcl). There
# forty rounds of rerouting, about 20 s each, took the overflow from 818
# edges after ten rounds to 385, and moved most nets that crossed a macro
# into the channels.
# Layers are assigned with the wires' resistance in view (-resistance_aware),
# so that long critical nets rise to met3 and met4. Without it the
# partition's context loop read -1.54 ns before repair and -1.12 ns after
# (R26), with 0.27 pF and 2.07 ns of slew on one of its two-pin nets,
# which the route after the repair had taken on a detour over much of the
# partition; with it, -0.86 ns before repair and -0.27 ns after, on the
# same clock-tree database and with no overflow (R27 trial). The ECO
# rounds' routes take their fresh guides the same way (routing.tcl).
source $::env(FLOW_DIR)/routing.tcl
set congestion_iterations [expr {$level eq "mullion_t1" ? 40 : 50}]

# The router writes its congestion report only when edges are left over.
# The partition stops on one, since it must reach detailed routing clean.
proc check_congestion {report} {
    global level
    if {$level eq "mullion_dec" && [file exists $report]} {
        error "global route left edges over, listed in $report"
    }
}
file delete -force $report_dir/5_1_congestion.rpt $report_dir/5_1_congestion_repair.rpt

global_route -guide_file $level_dir/route.guide \
    -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/5_1_congestion.rpt \
    -verbose -resistance_aware {*}$congestion_flags
check_congestion $report_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Both levels are repaired on the first route's estimates and then routed
# again from the start. At the top, repair under incremental global routing
# routed the congested strip again after every buffer and ran for over 35
# minutes without finishing. On the partition it stopped with GRT-0183 (heap
# underflow in the maze router on a net of the repair, R42). In R21 the top
# went to detailed routing unrepaired and its first ECO round had 2,912 slew
# pins to mend, which rerouted 4,387 nets.

# The read-back lanes cross the strip from the far checkers to the register
# block under the crossing bound of 12 ns. In R24 the worst of them read
# -0.31 ns here and -2.80 ns on the extracted detailed route, where the
# lanes detour around the partitions. At the top the repair here works to
# a bound 2 ns tighter; the stage's report and every later stage use the
# constraints' own bound again.
proc crossing_bound {bound} {
    set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
}
if {$level eq "mullion_t1"} {
    crossing_bound 10.0
}

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -max_passes 10
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 20
detailed_placement
global_route -guide_file $level_dir/route.guide \
    -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/5_1_congestion_repair.rpt -verbose -resistance_aware {*}$congestion_flags
check_congestion $report_dir/5_1_congestion_repair.rpt
if {$level eq "mullion_t1"} {
    crossing_bound 12.0
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Both levels take their diodes in the detailed router's antenna passes and
# keep the guides of their global route. At the top, repair_antennas here
# routed the strip again after each diode and ran for over 20 minutes
# without finishing. On the partition, with the clock tree of R25, the
# global route after its diodes stopped with GRT-0229 (vertical edge usage
# 65535 at one gcell, an underflow of the router's own count), routed
# incrementally or whole, with jumpers or without.
check_antennas -report_file $report_dir/5_1_antenna.rpt
check_placement -verbose -report_file_name $report_dir/5_1_check.rpt

global_connect
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $level_dir/5_1_grt.odb
