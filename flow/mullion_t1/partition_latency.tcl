# ============================================================================
# partition_latency.tcl
# Mean register clock latency of the partition at one corner
# ============================================================================

# Read by the top's port stage, which counts the strip's mean clock arrival
# with the partitions' registers in it (ports.tcl). Run in sta with the
# partition's netlist, parasitics and functional SDC, one corner a session.
set ::clock_tree_built 1
read_liberty $::env(CELL_LIB)
read_verilog $::env(DEC_NETLIST)
link_design mullion_dec
read_spef $::env(DEC_SPEF)
read_sdc $::env(DEC_SDC)

# Latency from the clock pin alone, as the top's clock tree drives it
set_drive 0 [get_ports clk_core]
set_clock_latency -source 0 [get_clocks clk_core]

lassign [::clock_arrival::measure clk_core] name pins means
if {[dict size $pins] == 0 || [dict size $means] != 1} {
    error "partition_latency: no register latency measured on clk_core"
}
set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
set channel [open $::env(OUTPUT) w]
puts $channel [format "registers %d mean_latency_ns %.4f" [dict size $pins] $mean]
close $channel
puts [format "partition_latency: %d registers, mean latency %.4f ns" [dict size $pins] $mean]
