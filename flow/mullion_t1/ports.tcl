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

# Flat reference
# The port delays count from the register nearest the mean clock arrival
# of clk_core. Here the partitions are blocks and their registers are left
# out of that mean, but the strip's flat timing reads the same SDC with
# them in, and so finds the reference earlier: coef_ready met hold into
# u_merge.coef_valid_reg by 0.012 ns at the top's sign-off and missed it
# by 0.032 ns flat at ff (R49). The mean with the partitions' registers is
# counted from their clock pins' arrival here and the mean latency behind
# those pins (partition_latency.tcl), and the inputs' minimum delays are
# moved earlier by the difference for the hold repair.
proc partition_latency {corner} {
    set channel [open $::level_dir/partition_latency_$corner.txt]
    set line [gets $channel]
    close $channel
    if {![regexp {^registers (\d+) mean_latency_ns ([0-9.]+)$} $line -> count latency]} {
        error "ports: no partition latency in $::level_dir/partition_latency_$corner.txt"
    }
    return [list $count [expr {$latency * 1e-9}]]
}

lassign [::clock_arrival::measure clk_core] clock_name top_registers top_means
set ports_shift 0.0
foreach corner {slow fast} {
    lassign [partition_latency $corner] count latency
    set total [expr {[dict get $top_means $corner] * [dict size $top_registers]}]
    set registers [dict size $top_registers]
    foreach slice {0 1 2 3} {
        set pin [get_pins u_dec$slice/clk_core]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]
        set total [expr {$total + $count * ($arrival + $latency)}]
        incr registers $count
    }
    set flat_mean [expr {$total / $registers}]
    set shift [expr {([dict get $top_means $corner] - $flat_mean) * 1e9}]
    puts [format "ports: %s mean clock arrival %.3f ns at the top, %.3f ns flat" $corner \
              [expr {[dict get $top_means $corner] * 1e9}] [expr {$flat_mean * 1e9}]]
    set ports_shift [expr {max($ports_shift, $shift)}]
}
set core_inputs [get_ports {seg_valid seg_data[*] seg_last coef_ready scan_in[0] scan_in[1] scan_in[2]
                            scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -min [expr {-$ports_shift}] $core_inputs
puts [format "ports: inputs on clk_core repaired for hold %.3f ns earlier" $ports_shift]

# The hold repair runs before any cell is replaced, since after a
# replacement it stops on EST-0104 (inconsistent parasitics state).
repair_step "ports: hold repair" "repair_timing -hold -hold_margin $ports_margin -max_buffer_percent 1"
set_input_delay {*}$core_reference -min 0.0 $core_inputs

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# A driver over the limit that is already the strongest of its kind drives
# a long route. In R49 three such buffers and a clock buffer, each with 16
# to 34 antenna diodes along its route, gave 92 of the 158 pins over the
# limit at ss, and a nand2_8 drove 2,322 um to one load (1.88 ns). Such a net's loads are
# split by their distance from the driver, and the far half is driven by a
# buf_16 placed at the far load nearest the driver, or halfway to a single
# load. Clock nets keep their drivers, since a repeater would delay the
# sinks behind it against the rest of the tree.
source $::env(FLOW_DIR)/drive_strength.tcl
set slew_limit    0.5
set repeater_cell sky130_fd_sc_hd__buf_16
set repeaters {}
foreach name [drive_violators] {
    set cell   [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1 || [llength [get_property $output clocks]] > 0} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set slow 0
    foreach load $loads {
        if {![string match *u_macro* [get_full_name $load]] && [get_property $load slew_max] > $slew_limit} {
            set slow 1
        }
    }
    if {!$slow} {
        continue
    }
    set master [get_name [get_lib_cells -of_objects $cell]]
    set kind [drive_kind $master]
    if {[lsearch -exact $kind $master] < [llength $kind] - 1} {
        continue
    }

    lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
    set ranked {}
    foreach load $loads {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $load]
    }
    set ranked [lsort -integer -index 0 $ranked]
    if {[llength $ranked] == 1} {
        lassign [lindex $ranked 0] distance x y load
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
        set far [list $load]
    } else {
        set half [expr {[llength $ranked] / 2}]
        lassign [lindex $ranked $half] distance x y
        set far [lmap entry [lrange $ranked $half end] {lindex $entry 3}]
    }
    lappend repeaters [list $name $master $far [llength $ranked] $x $y]
}

# Every net is read before the first buffer goes in, since the timer's
# parasitics of a changed net are then no longer the extracted ones.
set dbu [$block getDbUnitsPerMicron]
foreach repeater $repeaters {
    lassign $repeater name master far count x y
    insert_buffer -load_pins $far -buffer_cell $repeater_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name repeater -net_name repeater_net
    puts [format "ports: repeater for %d of %d loads of %s (%s) at %.1f %.1f um" [llength $far] \
              $count $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "ports: [llength $repeaters] repeaters"

# ----------------------------------------------------------------------------
# Drive strength
# ----------------------------------------------------------------------------

# A driver over the SDC's slew limit on the extracted wires takes the next
# stronger cell of its kind, at most twice, and no buffer is added. In R45
# a clkbuf_2 of a clock_match chain drove a split leaf driver and the copy
# that the split had placed by the far half of its sinks, with 1.31 ns of
# slew at ss, and the two registers behind the copy arrived 0.56 ns after
# every other sink of the strip.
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
