# ============================================================================
# ports.tcl
# Last setup and hold repairs on the top's port paths
# ============================================================================

# The second ECO round's hold repair put a dlygate4sd3_1 (1.16 ns at ss)
# behind the coef_ready input buffer, on a path that starts 5.4 ns into
# the cycle, and sign-off read -0.376 ns there; at ff, seg_last and
# seg_valid missed hold by 17 and 11 ps into the dispatcher (R43). This
# stage reads the extracted wires of the stage before, repairs hold
# misses, sizes up drivers over the slew limit, and gives a delay cell on
# a path that misses setup the first cell of the list below, of its own
# width, that meets setup and hold.
# The top is then routed again whole, as after every repair of the top.

source $::env(FLOW_DIR)/load.tcl
set ports_input $::env(PORTS_INPUT)
set ports_stage $::env(PORTS_STAGE)
load_design $level_dir/$ports_input.odb
set_thread_count 8

set block [ord::get_db_block]
set_routing_layers -signal met1-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)

estimate_parasitics -placement
read_spef -corner slow $level_dir/${ports_input}_slow.spef
read_spef -corner fast $level_dir/${ports_input}_fast.spef
report_stage ${ports_stage}_before

source $::env(FLOW_DIR)/routing.tcl
set before [cell_states]
set kept [guide_lines]

# As in the ECO rounds, the repairs read fresh global routes.
global_route -congestion_iterations 10 -resistance_aware {*}$congestion_flags

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

set ports_margin 0.05

# The hold repair runs before any cell is replaced, since after a
# replacement it stops on EST-0104 (inconsistent parasitics state).
repair_step "ports: hold repair" "repair_timing -hold -hold_margin $ports_margin -max_buffer_percent 1"

# ----------------------------------------------------------------------------
# Drive strength
# ----------------------------------------------------------------------------

# A driver over the SDC's slew limit on the extracted wires takes the next
# stronger cell of its kind, at most twice, and no buffer is added. In R45
# a clkbuf_2 of a clock_match chain drove a split leaf driver and the copy
# that the split had placed by the far half of its sinks, with 1.31 ns of
# slew at ss, and the two registers behind the copy arrived 0.56 ns after
# every other sink of the strip.
source $::env(FLOW_DIR)/drive_strength.tcl
size_up_drivers 2

# ----------------------------------------------------------------------------
# Delay cells on setup misses
# ----------------------------------------------------------------------------

# Candidates in the order tried. Only those as wide as the cell they
# replace are tried, so a dlygate4sd3_1 (3.68 um) can become a
# clkdlybuf4s15_1 or a clkdlybuf4s25_1, in that order, and the two
# 3.22 um cells serve only each other.
set delay_masters {
    sky130_fd_sc_hd__dlygate4sd3_1
    sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
}
proc pin_slack {pin_name kind} {
    set path [lindex [find_timing_paths -through [get_pins $pin_name] -path_delay $kind] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

# The delay cells are listed first, because a path read after a cell has
# been replaced points into the timer's old graph (an assertion stopped
# openroad there).
set delay_cells {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0] {
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq "" || [$pin is_load]} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || ![string match *dlygate* [[$db_inst getMaster] getName]]} continue
        if {[get_full_name $inst] ni $delay_cells} {
            lappend delay_cells [get_full_name $inst]
        }
    }
}

set swapped 0
foreach name $delay_cells {
    set db_inst [$block findInst $name]
    set master  [[$db_inst getMaster] getName]
    set width   [[$db_inst getMaster] getWidth]
    set pin     $name/X
    set chosen  ""
    foreach candidate $delay_masters {
        set candidate_master [[ord::get_db] findMaster $candidate]
        if {$candidate_master eq "NULL" || [$candidate_master getWidth] != $width || $candidate eq $master} continue
        replace_cell $name $candidate
        if {[pin_slack $pin max] >= $ports_margin && [pin_slack $pin min] >= $ports_margin} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell $name $master
        puts "ports: $name ($master) kept, no candidate meets both"
    } else {
        puts "ports: $name $master to $chosen"
        incr swapped
    }
}
puts "ports: $swapped delay cells replaced"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize_only [cells_placed_since $before]
set changed [cells_changed_since $before]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

puts "ports: [llength $changed] cells changed, [reroute_on_guides $ports_stage $kept [nets_of_cells $changed]] nets routed again"
route_with_antenna_pass $ports_stage 3
global_connect
check_placement -verbose -report_file_name $report_dir/${ports_stage}_check.rpt
report_stage $ports_stage
write_db $level_dir/$ports_stage.odb
