# ============================================================================
# clock.tcl
# Decoder partition clock root, gate clones and tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] != 1} {
    error "clock: clk_core is not a net driven by its port"
}

source $::env(FLOW_DIR)/clock_groups.tcl

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# The registers behind one gate lie up to 300 um apart (the refinement's
# words), so each gate is cloned once per group of its registers and every
# copy stands among its own. The copies share the enable and test_se nets.
set gate_sinks 24
set gate_side  [expr {100 * $dbu}]

set gates [clock_gates clk_core]
set gate_insts {}
foreach gate $gates {
    lappend gate_insts {*}[clone_gate $gate $gate_sinks $gate_side]
}
puts "clock: [llength $gates] gates, [expr {[llength $gate_insts] - [llength $gates]}] clones"

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The root stands beside the pin, so that the pin sees one buffer's input
# and the wire to the middle of the partition is driven by the root.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set root        [odb::dbInst_create $block $root_master clock_root]
set root_net    [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
set sinks [$clock_net getITerms]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}
set pin  [[lindex [$clock_net getBTerms] 0] getBBox]
set core [$block getCoreArea]
place_near $root [list [expr {[$core xMin] + 4 * $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]

# The clones and the root are legalized before the tree is built. The root
# is then held, because the tree builder moves the driver of its net to the
# middle of the sinks.
detailed_placement
$root setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Without -no_insertion_delay the builder grows the gates a tree of their
# own and pads the register branches with delay buffers to match it, which
# gave up to six buffers and a gate from the pin to a register (R21).
clock_tree_synthesis -clk_nets [$root_net getName] -buf_list $clock_buffers \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -no_insertion_delay \
    -apply_ndr none -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Gates above their leaf buffers
# ----------------------------------------------------------------------------

# The tree builder treats a gate's clock pin as a register and puts a leaf
# buffer ahead of it. Each gate moves up to the net that feeds that buffer,
# which goes, and gets a leaf buffer of its own behind it, which drives its
# registers. Driving them itself, as up to R24, a gate (the largest is
# sdlclkp_4) gave 111 to 316 ps of clock-pin slew at tt_025C_1v80 with 2
# to 24 registers, against the sign-off's 150 ps. The gate's own delay is
# matched below like any other branch.
set leaf_feeds [dict create]
foreach gate $gate_insts {
    set gated  [[$gate findITerm GCLK] getNet]
    set loads  [loads_of $gated $gate]
    set size   [expr {[llength $loads] > 12 ? 16 : 8}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size] [$gate getName]_leaf]
    set leaf_net [odb::dbNet_create $block [$gated getName]_leaf]
    $leaf_net setSigType CLOCK
    foreach point $loads {
        set sink [lindex $point 2]
        $sink disconnect
        $sink connect $leaf_net
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $leaf_net
    place_near $buffer [centroid $loads]

    set clock_pin [$gate findITerm CLK]
    set leaf      [[$clock_pin getNet] getFirstOutput]
    if {$leaf eq "NULL" || [[[$leaf getInst] getMaster] getName] ni $clock_buffers} {
        continue
    }
    set feed [[[$leaf getInst] findITerm A] getNet]
    if {$feed eq $root_net} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $feed
    dict set leaf_feeds [$feed getName] $feed
    if {[llength [[$leaf getNet] getITerms]] == 1} {
        set empty [$leaf getNet]
        odb::dbInst_destroy [$leaf getInst]
        odb::dbNet_destroy $empty
    }
}

# Nets that took many gates are split, one copy of their driver per group
# of twelve loads. A net of the refinement took 51 loads (0.40 pF) and
# slowed its gates' clock edge to 0.6 ns.
set feed_loads 12
set splits 0
dict for {name net} $leaf_feeds {
    set buffer [[$net getFirstOutput] getInst]
    set points [loads_of $net $buffer]
    if {[llength $points] <= $feed_loads} {
        continue
    }
    set index 0
    foreach group [lrange [split_sinks $points $feed_loads [expr {1000 * $dbu}]] 1 end] {
        clone_driver $buffer $net $group split[incr index]
        incr splits
    }
}
puts "clock: [dict size $leaf_feeds] nets take the gates, $splits buffers added by splitting"

# ----------------------------------------------------------------------------
# Middle buffer
# ----------------------------------------------------------------------------

# The tree builder puts a buffer of its own at the middle of the partition,
# which the root then drives alone. Its loads move to the root, which saves
# a stage (0.26 ns at ss_100C_1v60).
set middle {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root} {
        lappend middle [$iterm getInst]
    }
}
if {[llength $middle] == 1 && [[$middle getMaster] getName] in $clock_buffers} {
    set middle_net [[$middle findITerm X] getNet]
    foreach iterm [$middle_net getITerms] {
        if {[$iterm getInst] ne $middle} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    odb::dbInst_destroy $middle
    odb::dbNet_destroy $middle_net
}

# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

# A leaf driver is a leaf buffer or a gate, judged by the mean arrival of
# its registers at the slow corner. Every one that arrives early is brought
# to the latest by delay cells ahead of it: first ahead of the buffers that
# feed the leaf drivers, by the latest leaf driver below each, then ahead of
# the leaf drivers themselves. A first cell is inserted alone, and its
# delay sets how many follow.
set delay_cell  sky130_fd_sc_hd__clkbuf_2
set delay_guess 0.20

proc sta_pin {iterm} {
    return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc leaf_units {} {
    set gate_master [[[lindex $::gate_insts 0] getMaster] getName]
    set units {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $gate_master} {
            lassign {CLK GCLK} input output
        } elseif {$master in $::clock_buffers} {
            lassign {A X} input output
        } else {
            continue
        }
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne $gate_master} {
                lappend sinks [sta_pin $iterm]
            }
        }
        if {[llength $sinks] > 0} {
            lappend units [list [sta_pin [$inst findITerm $input]] $sinks $inst]
        }
    }
    return $units
}

proc feed_units {} {
    set groups [dict create]
    foreach unit [leaf_units] {
        lassign $unit load sinks
        set feed [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]

        # A gate's leaf buffer belongs to the buffer that drives the gate,
        # since a delay ahead of that buffer delays the gate too.
        if {[$feed findITerm CLK] ne "NULL"} {
            set feed [[[[$feed findITerm CLK] getNet] getFirstOutput] getInst]
        }
        if {$feed ne $::root} {
            dict lappend groups [$feed getName] $feed $sinks
        }
    }
    set units {}
    dict for {name members} $groups {
        set feed [lindex $members 0]
        set sinks [lmap {inst pins} $members {set pins}]
        lappend units [list [sta_pin [$feed findITerm A]] $sinks $feed]
    }
    return $units
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc unit_arrival {kind unit} {
    if {$kind eq "leaf"} {
        return [mean_arrival [lindex $unit 1]]
    }
    return [tcl::mathfunc::max {*}[lmap pins [lindex $unit 1] {mean_arrival $pins}]]
}

set target ""
set steps  [dict create]
set added  0
foreach kind {feed feed leaf leaf leaf} {
    estimate_parasitics -placement
    set units    [${kind}_units]
    set arrivals [lmap unit $units {unit_arrival $kind $unit}]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}$arrivals]
    }

    set heads {}
    foreach unit $units arrival $arrivals {
        lassign $unit head sinks inst
        set name  [$inst getName]
        set early [expr {$target - $arrival}]
        if {[dict exists $steps $name]} {
            set count [expr {round($early / [dict get $steps $name])}]
        } else {
            set count [expr {$early > 0.7 * $delay_guess}]
        }
        for {set index 0} {$index < $count} {incr index} {
            set location [[[sta::sta_to_db_pin $head] getInst] getLocation]
            insert_buffer -load_pins $head -buffer_cell $delay_cell \
                -location [lmap value $location {expr {$value / double($dbu)}}] \
                -buffer_name clock_delay -net_name clock_delay_net

            # The command appends a number to the names that it is given,
            # so the new cell is found as the driver of the load.
            set driver [get_pins -of_objects [get_nets -of_objects $head] -filter "direction == output"]
            set head   [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            incr added
        }
        if {$count > 0} {
            lappend heads $name $head
        }
    }
    puts [format "clock: %-4s %3d units %.3f to %.3f ns, target %.3f ns, %d delayed" \
              $kind [llength $units] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
              $target [expr {[llength $heads] / 2}]]
    if {[llength $heads] == 0} {
        continue
    }

    # New cells stand on their load until they are legalized, so each step
    # is measured after legalizing.
    detailed_placement
    estimate_parasitics -placement
    foreach {name head} $heads {
        set output [get_pins -of_objects [get_cells -of_objects $head] -filter "direction == output"]
        set delay  [expr {[get_property $output arrival_max_rise] - [get_property $head arrival_max_rise]}]
        dict set steps $name [expr {max($delay, 0.05)}]
    }
}
puts [format "clock: %d delay cells, matched to %.3f ns at the slow corner" $added $target]
