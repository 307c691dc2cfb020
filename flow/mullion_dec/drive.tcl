# ============================================================================
# drive.tcl
# Drive strength on the partition's extracted wires
# ============================================================================

# The ECO rounds repair slew and capacitance on the wires of the round
# before and then route the changed nets, so a net that the last round's
# route lengthened stays over its limit: after the second round of the
# row-write context unit, _36765_ (an a211oi_4) drove 106.8 fF against
# 85.2 fF with a slew of 1.82 ns, and four other pins were over 1.5 ns at
# ss. This stage reads the wires of the stage before and changes only
# drive strength: every cell that drives a pin over its slew or
# capacitance limit takes the next larger cell of its kind, in up to three
# passes, and the setup repair may then only size cells up. Only a driver that is the
# strongest of its kind gets a buffer, so every other net keeps its pins
# and its extracted wire. The cells that changed are legalized with every
# other cell locked, and their nets routed again in place.
#
# DRIVE_INPUT names the input stage, DRIVE_STAGE the one written.

source $::env(FLOW_DIR)/load.tcl
set drive_input $::env(DRIVE_INPUT)
set drive_stage $::env(DRIVE_STAGE)
load_design $level_dir/$drive_input.odb
set_thread_count 8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)

estimate_parasitics -placement
read_spef -corner slow $level_dir/${drive_input}_slow.spef
read_spef -corner fast $level_dir/${drive_input}_fast.spef
report_stage ${drive_stage}_before

source $::env(FLOW_DIR)/routing.tcl
set before [cell_states]
set kept [guide_lines]

# As in the ECO rounds, the repairs read fresh global routes.
global_route -congestion_iterations 10 -resistance_aware {*}$congestion_flags

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/drive_strength.tcl
size_up_drivers 3

# A driver that is already the strongest of its kind gets a buf_8 beside
# it, which takes every load of its net. repair_design counted both such
# nets as repaired on these wires and changed nothing.
foreach name [drive_violators] {
    set driver [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set loads  [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
    insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_8 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name drive_buffer -net_name drive_net
    puts "drive: $name drives [llength $loads] loads through a new buf_8"
}
puts "drive: [llength [drive_violators]] cells still drive a pin over its limit"

# ----------------------------------------------------------------------------
# Setup by sizing
# ----------------------------------------------------------------------------

set drive_margin 0.05
repair_step "drive: setup repair by sizing" \
    "repair_timing -setup -setup_margin $drive_margin -max_passes 20 -sequence sizeup"
repair_step "drive: hold repair" {repair_timing -hold -hold_margin 0.1 -max_buffer_percent 1}

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize_only [cells_placed_since $before]
set changed [cells_changed_since $before]
merge_fresh_guides $drive_stage $kept [nets_of_cells $changed]
puts "drive: [llength $changed] cells changed, [unroute_nets [nets_of_cells $changed]] of their nets routed again in place"
route_with_antenna_pass $drive_stage 3

global_connect
check_placement -verbose -report_file_name $report_dir/${drive_stage}_check.rpt
report_stage $drive_stage
write_db $level_dir/$drive_stage.odb
