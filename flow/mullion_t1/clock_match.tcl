# ============================================================================
# clock_match.tcl
# The top's clock sinks matched to the partitions' registers on extracted
# wires, in an ECO round
# ============================================================================

# The clock-tree stage matches the top's sinks to the partitions' register
# window on placement estimates. Extracted, the trunk reached the partition
# pins 0.79 ns later than estimated, and the top's gated branches (merger
# words, SRAM capture and checkers) up to 1.4 ns later still: the top's
# sinks arrived from 5.01 to 6.73 ns at ss against the partitions' 5.07 to
# 5.53 ns (R28, nominal). That set the strip's insertion (7.063 ns) and
# skew (1.715 ns) and the top's port skew (1.070 ns).
#
# Sourced by eco.tcl with the level's extracted parasitics read, before any
# repair. The window is the partitions' register arrival at the slow corner
# without derate: the earliest partition pin plus the view's earliest
# latency to the latest pin plus its latest latency; the target is its
# middle. Two steps, both computed on the extracted arrivals:
#  1. Removal, from the root down: each chain of delay buffers (clock_delay
#     from the clock-tree stage, clock_match from an earlier round) loses
#     as many buffers from its end as the latest sink below it needs, less
#     what the chains below it can still give.
#  2. Padding, from the root down: where every sink below a pin is early by
#     about the same amount (within the window's half-width of the middle),
#     a chain of clkbuf_2 goes ahead of that pin; otherwise each of the
#     pin's loads is treated alike. No pin with a partition below it is
#     padded.
# CLOCK_MATCH_DRY=1 prints the plan and changes nothing.

set cm_delay_cell sky130_fd_sc_hd__clkbuf_2
set cm_half_width 0.10
set cm_dry [expr {[info exists ::env(CLOCK_MATCH_DRY)] && $::env(CLOCK_MATCH_DRY) eq "1"}]

proc cm_output {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}

proc cm_input {cell} {
    return [get_pins -of_objects $cell -filter "direction == input"]
}

# A cell of the tree: a buffer, an inverter or a clock gate entered at CLK
proc cm_tree_cell {pin} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return $cell
    }
    if {[get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "CLK"} {
        return $cell
    }
    return ""
}

proc cm_is_chain {cell} {
    set name [get_full_name $cell]
    return [expr {[string match clock_delay* $name] || [string match clock_match* $name]}]
}

proc cm_loads {cell} {
    return [get_pins -quiet -of_objects [get_nets -of_objects [cm_output $cell]] -filter "direction == input"]
}

# Walks the tree below a pin. Records for every pin its parent pin, the
# sinks below it and whether a partition pin is among them.
proc cm_walk {pin parent} {
    set name [get_full_name $pin]
    set ::cm_parent($name) $parent
    set ::cm_pin($name) $pin
    set cell [cm_tree_cell $pin]
    if {$cell eq ""} {
        # Antenna diodes and other pins without a clock check are no sinks.
        set ::cm_partition($name) [regexp {^u_dec[0-3]/clk_core$} $name]
        if {$::cm_partition($name)} {
            set ::cm_sinks($name) [list $name]
        } elseif {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
            set ::cm_sinks($name) [list $name]
            lappend ::cm_all_sinks $name
        } else {
            set ::cm_sinks($name) {}
        }
        return
    }
    set ::cm_children($name) {}
    set ::cm_sinks($name) {}
    set ::cm_partition($name) 0
    foreach load [cm_loads $cell] {
        set child [get_full_name $load]
        lappend ::cm_children($name) $child
        cm_walk $load $name
        lappend ::cm_sinks($name) {*}$::cm_sinks($child)
        set ::cm_partition($name) [expr {$::cm_partition($name) || $::cm_partition($child)}]
    }
}

proc cm_arrival {sink} {
    return [get_property $::cm_pin($sink) arrival_max_rise]
}

# ----------------------------------------------------------------------------
# The tree and its arrivals
# ----------------------------------------------------------------------------

unset_timing_derate
set cm_all_sinks {}
set cm_root [get_full_name [get_ports clk_core]]
set cm_parent($cm_root) ""
set cm_children($cm_root) {}
set cm_sinks($cm_root) {}
foreach load [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    lappend cm_children($cm_root) [get_full_name $load]
    cm_walk $load $cm_root
}

source $::env(FLOW_DIR)/mullion_t1/view_latency.tcl
set cm_view [view_clock_latency mullion_dec clk_core]
if {[llength $cm_view] == 0} {
    error "clock_match: no clock-tree arcs in the views of mullion_dec"
}
lassign $cm_view cm_view_min cm_view_max
set cm_pins [lmap slice {0 1 2 3} {get_property [get_pins u_dec$slice/clk_core] arrival_max_rise}]
set cm_earliest [expr {[tcl::mathfunc::min {*}$cm_pins] + $cm_view_min}]
set cm_latest   [expr {[tcl::mathfunc::max {*}$cm_pins] + $cm_view_max}]
set cm_target   [expr {($cm_earliest + $cm_latest) / 2}]
foreach sink $cm_all_sinks {
    set cm_time($sink) [cm_arrival $sink]
}
proc cm_range {sinks} {
    set times [lmap sink $sinks {set ::cm_time($sink)}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc cm_own_sinks {pin} {
    return [lsearch -all -inline -not -regexp $::cm_sinks($pin) {^u_dec[0-3]/clk_core$}]
}
lassign [cm_range $cm_all_sinks] cm_first cm_last
puts [format "clock_match: partition pins %s ns, view %.3f to %.3f ns" \
          [join [lmap time $cm_pins {format %.3f $time}]] $cm_view_min $cm_view_max]
puts [format "clock_match: window %.3f to %.3f ns, target %.3f ns; %d top sinks %.3f to %.3f ns (slow, no derate)" \
          $cm_earliest $cm_latest $cm_target [llength $cm_all_sinks] $cm_first $cm_last]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain is a run of delay buffers, each driving only the next. It is
# named by the input pin of its first buffer, and lists its buffers with
# the delay that each adds (output arrival less the previous output's).
set cm_chains {}
foreach pin [array names cm_children] {
    if {$pin eq $cm_root} {
        continue
    }
    set cell [get_cells -of_objects $cm_pin($pin)]
    if {![cm_is_chain $cell]} {
        continue
    }
    set parent $cm_parent($pin)
    if {$parent ne $cm_root && [cm_is_chain [get_cells -of_objects $cm_pin($parent)]] \
            && [llength $cm_children($parent)] == 1} {
        continue
    }
    set buffers {}
    set steps {}
    set previous [get_property $cm_pin($pin) arrival_max_rise]
    set current $pin
    while 1 {
        set cell [get_cells -of_objects $cm_pin($current)]
        lappend buffers [get_full_name $cell]
        set time [get_property [cm_output $cell] arrival_max_rise]
        lappend steps [expr {$time - $previous}]
        set previous $time
        set next $cm_children($current)
        if {[llength $next] != 1 || ![info exists cm_children([lindex $next 0])]} {
            break
        }
        if {![cm_is_chain [get_cells -of_objects $cm_pin([lindex $next 0])]]} {
            break
        }
        set current [lindex $next 0]
    }
    dict set cm_chains $pin [dict create buffers $buffers steps $steps tail $current \
                                  sinks [cm_own_sinks $pin] partition $cm_partition($pin)]
}

# Chains on the path of each sink, from the root down
foreach sink $cm_all_sinks {
    set cm_path($sink) {}
    set pin $sink
    while {$pin ne ""} {
        if {[dict exists $cm_chains $pin]} {
            set cm_path($sink) [linsert $cm_path($sink) 0 $pin]
        }
        set pin $cm_parent($pin)
    }
    set cm_applied($sink) 0.0
}

proc cm_sum {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return $total
}
proc cm_capacity {chain} {
    return [cm_sum [dict get $::cm_chains $chain steps]]
}
proc cm_depth {chain} {
    set depth 0
    set pin $::cm_parent($chain)
    while {$pin ne ""} {
        if {[dict exists $::cm_chains $pin]} {
            incr depth
        }
        set pin $::cm_parent($pin)
    }
    return $depth
}

# ----------------------------------------------------------------------------
# 1. Removal
# ----------------------------------------------------------------------------

set cm_remove {}
set cm_order [lsort -command {apply {{a b} {expr {[cm_depth $a] - [cm_depth $b]}}}} [dict keys $cm_chains]]
foreach chain $cm_order {
    set sinks [dict get $cm_chains $chain sinks]
    if {[llength $sinks] == 0} {
        continue
    }
    set need 0.0
    foreach sink $sinks {
        set below 0.0
        set index [lsearch -exact $cm_path($sink) $chain]
        foreach lower [lrange $cm_path($sink) [expr {$index + 1}] end] {
            set below [expr {$below + [cm_capacity $lower]}]
        }
        set late [expr {$cm_time($sink) - $cm_applied($sink) - $cm_target - $below}]
        set need [expr {max($need, $late)}]
    }
    # From the end of the chain, whole buffers up to the need and at most
    # 0.08 ns past it
    set removed {}
    set saved 0.0
    set buffers [dict get $cm_chains $chain buffers]
    set steps [dict get $cm_chains $chain steps]
    for {set index [expr {[llength $buffers] - 1}]} {$index >= 0} {incr index -1} {
        set step [lindex $steps $index]
        if {$saved + $step > $need + 0.08} {
            break
        }
        set saved [expr {$saved + $step}]
        lappend removed [lindex $buffers $index]
    }
    if {[llength $removed] == 0} {
        continue
    }
    lassign [cm_range $sinks] first last
    puts [format "clock_match: remove %2d of %2d buffers (%.3f ns) of the chain at %s, %d sinks %.3f to %.3f ns" \
              [llength $removed] [llength $buffers] $saved $chain [llength $sinks] $first $last]
    lappend cm_remove {*}$removed
    foreach sink $sinks {
        set cm_applied($sink) [expr {$cm_applied($sink) + $saved}]
    }
}

# ----------------------------------------------------------------------------
# 2. Padding
# ----------------------------------------------------------------------------

# Arrivals once the removals take effect
foreach sink $cm_all_sinks {
    set cm_time($sink) [expr {$cm_time($sink) - $cm_applied($sink)}]
}

# The delay of one clkbuf_2 in a chain: the median step of the chains' inner
# buffers, measured here
set cm_inner {}
dict for {chain data} $cm_chains {
    set steps [dict get $data steps]
    if {[llength $steps] > 2} {
        lappend cm_inner {*}[lrange $steps 1 end-1]
    }
}
set cm_step 0.16
if {[llength $cm_inner] > 0} {
    set cm_inner [lsort -real $cm_inner]
    set cm_step [lindex $cm_inner [expr {[llength $cm_inner] / 2}]]
}
puts [format "clock_match: a delay buffer adds %.3f ns (median of %d)" $cm_step [llength $cm_inner]]

set cm_pads {}

# The pins that stand for a pad's pin once the removals are made: the pin
# itself, or, where its cell is removed, the pins that the cell drove, in
# turn
proc cm_pad_loads {name removed} {
    set cell [get_cells -of_objects [get_pins $name]]
    if {[lsearch -exact $removed [get_full_name $cell]] < 0} {
        return [list $name]
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        lappend loads {*}[cm_pad_loads [get_full_name $load] $removed]
    }
    if {[llength $loads] == 0} {
        error "clock_match: the removed buffer [get_full_name $cell] drives no pin"
    }
    return $loads
}

proc cm_pad {pin} {
    set sinks $::cm_sinks($pin)
    if {[llength $sinks] == 0 || ($::cm_partition($pin) && ![info exists ::cm_children($pin)])} {
        return
    }
    if {$::cm_partition($pin)} {
        foreach child $::cm_children($pin) {
            cm_pad $child
        }
        return
    }
    lassign [cm_range $sinks] first last
    set middle [expr {($first + $last) / 2}]
    if {$last - $first > 2 * $::cm_half_width && [info exists ::cm_children($pin)]} {
        foreach child $::cm_children($pin) {
            cm_pad $child
        }
        return
    }
    set count [expr {int(round(($::cm_target - $middle) / $::cm_step))}]
    if {$count > 0 && $::cm_target - $middle > $::cm_half_width / 2} {
        lappend ::cm_pads [list $pin $count]
        puts [format "clock_match: pad %2d buffers ahead of %s, %d sinks %.3f to %.3f ns" \
                  $count $pin [llength $sinks] $first $last]
        foreach sink $sinks {
            set ::cm_time($sink) [expr {$::cm_time($sink) + $count * $::cm_step}]
        }
    }
}
foreach child $cm_children($cm_root) {
    cm_pad $child
}

lassign [cm_range $cm_all_sinks] cm_first cm_last
set cm_padded [expr {int([cm_sum [lmap pad $cm_pads {lindex $pad 1}]])}]
puts [format "clock_match: plan removes %d buffers and adds %d in %d chains; top sinks %.3f to %.3f ns expected" \
          [llength $cm_remove] $cm_padded [llength $cm_pads] $cm_first $cm_last]

# ----------------------------------------------------------------------------
# 3. Leaf nets with slow edges
# ----------------------------------------------------------------------------

# The sign-off limits the clock-pin slew to 150 ps at tt. Leaf nets of the
# register taps that spread over a margin read up to 188 ps there (R28),
# 0.29 ns at ss; over the R28 pins the ss slew was 1.53 to 1.57 times the
# tt one. A leaf net whose sinks see more than cm_leaf_slew at ss is split
# in two across its longer side, and its driver copied for the half that
# lies further from it.
set cm_leaf_slew 0.20

# Clock gates are nodes of the tree, not sinks, and are held only to the
# SDC's 0.5 ns. Six gates of slice 3's gap that one clkbuf_16 drove saw
# 0.71 ns at ss (R50 trial), so a gate's net is split above 0.4 ns.
set cm_gate_slew 0.40
set cm_gate_pins {}
foreach pin [array names cm_children] {
    if {$pin ne $cm_root && [get_property [get_cells -of_objects $cm_pin($pin)] is_clock_gate]} {
        lappend cm_gate_pins $pin
    }
}

set cm_split {}
foreach sink [concat $cm_all_sinks $cm_gate_pins] {
    set limit [expr {[lsearch -exact $cm_gate_pins $sink] < 0 ? $cm_leaf_slew : $cm_gate_slew}]
    if {[get_property $cm_pin($sink) slew_max] <= $limit} {
        continue
    }
    set parent $cm_parent($sink)
    if {$parent eq $cm_root} {
        continue
    }
    set driver [get_cells -of_objects $cm_pin($parent)]
    if {![get_property $driver is_buffer]} {
        continue
    }
    set name [get_full_name $driver]
    if {[lsearch -exact $cm_split $name] < 0} {
        lappend cm_split $name
        puts [format "clock_match: split the leaf net of %s, %d loads, %.3f ns at %s" \
                  $name [llength $cm_children($parent)] [get_property $cm_pin($sink) slew_max] $sink]
    }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

if {!$cm_dry} {
    # remove_buffers given no instance that it reads removes every buffer
    # of the design (9,027 when handed a list of objects as one argument),
    # so it gets the names as separate words, each looked up first, and the
    # count is checked afterwards.
    if {[llength $cm_remove] > 0} {
        foreach name $cm_remove {
            if {[$block findInst $name] eq "NULL"} {
                error "clock_match: no buffer $name to remove"
            }
        }
        # A pad planned ahead of a buffer that goes is put ahead of the pins
        # that the buffer drove, which its input net takes over (R36: a pad
        # ahead of clock_match22064/A, removed in the same round, stopped
        # the round).
        set cm_pads [lmap pad $cm_pads {
            lassign $pad name count
            list [cm_pad_loads $name $cm_remove] $count
        }]
        set count_before [llength [$block getInsts]]
        remove_buffers {*}$cm_remove
        set count_after [llength [$block getInsts]]
        if {$count_before - $count_after != [llength $cm_remove]} {
            error "clock_match: [expr {$count_before - $count_after}] cells removed, [llength $cm_remove] planned"
        }
    }
    foreach pad $cm_pads {
        lassign $pad names count
        set head [get_pins $names]
        if {[llength $head] != [llength $names]} {
            error "clock_match: [llength $head] of the [llength $names] pins of a pad found"
        }
        for {set index 0} {$index < $count} {incr index} {
            set location [[sta::sta_to_db_inst [lindex [get_cells -of_objects $head] 0]] getLocation]
            insert_buffer -load_pins $head -buffer_cell $cm_delay_cell \
                -location [list [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
                               [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]] \
                -buffer_name clock_match -net_name clock_match_net
            set driver [get_pins -of_objects [get_nets -of_objects $head] -filter "direction == output"]
            set head [cm_input [get_cells -of_objects $driver]]
        }
    }
    source $::env(FLOW_DIR)/clock_groups.tcl
    foreach name $cm_split {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        set points [loads_of $output $inst]
        if {[llength $points] < 2} {
            continue
        }
        set groups [split_sinks $points [expr {([llength $points] + 1) / 2}] 1e12]
        lassign [centroid [lindex $groups 0]] x0 y0
        lassign [centroid [lindex $groups 1]] x1 y1
        set location [$inst getLocation]
        set far [expr {hypot($x0 - [lindex $location 0], $y0 - [lindex $location 1]) >
                       hypot($x1 - [lindex $location 0], $y1 - [lindex $location 1]) ? 0 : 1}]
        # A driver split in an earlier round already has a copy named split.
        set suffix split
        set index 1
        while {[$block findInst ${name}_$suffix] ne "NULL" || [$block findNet [$output getName]_$suffix] ne "NULL"} {
            set suffix split[incr index]
        }
        clone_driver $inst $output [lindex $groups $far] $suffix
    }
    puts "clock_match: [llength $cm_remove] buffers removed, $cm_padded added, [llength $cm_split] leaf nets split"
}

# The derates again, as the SDC sets them
set channel [open $::env(SDC_FILE)]
set cm_sdc [split [read $channel] "\n"]
close $channel
set cm_derates 0
foreach line $cm_sdc {
    if {[regexp {^\s*set_timing_derate\s} $line] || [regexp {^\s*set\s+sram_cells\s} $line]} {
        eval $line
        incr cm_derates [regexp {^\s*set_timing_derate\s} $line]
    }
}
if {$cm_derates == 0} {
    error "clock_match: no set_timing_derate in $::env(SDC_FILE)"
}
