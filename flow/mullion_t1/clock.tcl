# ============================================================================
# clock.tcl
# clk_core trunk, slice taps and their sinks
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Hard objects
# ----------------------------------------------------------------------------

set hard_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_(segmem|coefmem)([0-3])\.} $name -> kind slice]} {
        set macro($kind,$slice) $inst
    } elseif {[regexp {^u_dec([0-3])$} $name -> slice]} {
        set macro(dec,$slice) $inst
    }
    lappend hard_boxes [$inst getBBox]
}
foreach slice {0 1 2 3} {
    foreach kind {segmem coefmem dec} {
        if {![info exists macro($kind,$slice)]} {
            error "clock: no $kind macro found for slice $slice"
        }
    }
}

set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] != 1} {
    error "clock: clk_core is not a net driven by its port"
}

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

# A partition view written after its clock tree gives the insertion delay as
# a max_clock_tree_path arc on the clock pin. A view written from placement
# has none, and the planned 1.0 ns stands in.
proc view_insertion_delay {cell pin planned} {
    set latency ""
    foreach lib_cell [get_lib_cells */$cell] {
        set path [get_property $lib_cell filename]
        set file [open $path]
        set text [read $file]
        close $file

        set scale [expr {[regexp {time_unit\s*:\s*"1ps"} $text] ? 0.001 : 1.0}]
        if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text range]} {
            error "clock: no pin $pin in $path"
        }
        set end end
        if {[regexp -indices -start [lindex $range 1] {\n\s*(pin|bus|bundle)\s*\(} $text next]} {
            set end [lindex $next 0]
        }
        set body [string range $text [lindex $range 0] $end]
        foreach group [lrange [split [string map {timing() \x01} $body] \x01] 1 end] {
            if {![string match *max_clock_tree_path* $group]} {
                continue
            }
            if {![regexp {cell_rise[^\{]*\{[^\}]*values\s*\(([^\)]*)\)} $group -> values]} {
                error "clock: max_clock_tree_path of $pin in $path has no cell_rise values"
            }
            foreach value [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values] {
                set value [expr {$value * $scale}]
                if {$latency eq "" || $value > $latency} {
                    set latency $value
                }
            }
        }
    }
    if {$latency eq ""} {
        return [list $planned planned]
    }
    return [list $latency view]
}

set partition_master [[$macro(dec,0) getMaster] getName]
lassign [view_insertion_delay $partition_master clk_core 1.0] partition_latency latency_source
puts [format "clock: partition insertion delay %.3f ns (%s)" $partition_latency $latency_source]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Slices are bounded by the west edges of the SRAM columns, and the west
# region lies west of the first column. Every sink of clk_core belongs to
# the slice that it lies in, and within it to one kind: the partition's
# clock pin, the SRAM clock pins, the clock gates or the plain registers.
foreach slice {0 1 2 3} {
    set column_west($slice) [[$macro(segmem,$slice) getBBox] xMin]
}

# Registers and clock gates are further split into the north margin, the
# column gap and the south margin, which keeps each leaf tree small and
# lets one buffer drive each group of gates directly.
set gap_south [[$macro(coefmem,0) getBBox] yMax]
set gap_north [[$macro(segmem,0) getBBox] yMin]

proc band_of {y} {
    if {$y >= $::gap_north} {
        return north
    } elseif {$y <= $::gap_south} {
        return south
    }
    return gap
}

proc slice_of {x} {
    set found west
    foreach slice {0 1 2 3} {
        if {$x >= $::column_west($slice)} {
            set found $slice
        }
    }
    return $found
}

foreach pin [get_pins -of_objects [get_nets clk_core]] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set cell  [get_cells -of_objects $pin]
    if {![get_property $pin is_clock]} {
        error "clock: [get_full_name $pin] on clk_core is no clock pin"
    }

    lassign [$iterm getAvgXY] placed x y
    if {!$placed} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set slice [slice_of $x]

    if {[regexp {^u_dec[0-3]$} [$inst getName]]} {
        set kind partition
    } elseif {[[$inst getMaster] isBlock]} {
        set kind memories
    } elseif {[get_property $cell is_clock_gate]} {
        set kind gates_[band_of $y]
    } else {
        set kind registers_[band_of $y]
    }
    lappend sinks($slice,$kind) $iterm
}

# ----------------------------------------------------------------------------
# Trunk points
# ----------------------------------------------------------------------------

# The trunk runs along the middle of the SRAM column gaps, level with the
# clock pin, and branches only at its buffers.
set trunk_y [expr {([[$macro(coefmem,0) getBBox] yMax] + [[$macro(segmem,0) getBBox] yMin]) / 2}]

# Nearest x on the trunk line that no hard object covers, with room for a
# buffer beside the object's halo.
set clearance [expr {12 * $dbu}]
proc free_x {x} {
    foreach box $::hard_boxes {
        if {$::trunk_y < [$box yMin] - $::clearance || $::trunk_y > [$box yMax] + $::clearance} {
            continue
        }
        set west [expr {[$box xMin] - $::clearance}]
        set east [expr {[$box xMax] + $::clearance}]
        if {$x > $west && $x < $east} {
            set x [expr {$x - $west < $east - $x ? $west : $east}]
        }
    }
    foreach box $::hard_boxes {
        if {$x > [$box xMin] - $::clearance && $x < [$box xMax] + $::clearance
            && $::trunk_y > [$box yMin] - $::clearance && $::trunk_y < [$box yMax] + $::clearance} {
            error "clock: no free place on the trunk near x = [microns $x] um"
        }
    }
    return $x
}

# A slice's tap stands in the channel between its SRAM column and its
# partition, beside the partition's clock pin. The west region's tap stands
# in the middle of that region. Each level of the trunk branches at the
# middle of the points below it.
set core [$block getCoreArea]
foreach slice {0 1 2 3} {
    set column_east [[$macro(segmem,$slice) getBBox] xMax]
    set tap_x($slice) [free_x [expr {($column_east + [[$macro(dec,$slice) getBBox] xMin]) / 2}]]
}
set tap_x(west) [free_x [expr {([$core xMin] + $column_west(0)) / 2}]]

set west_half_x [free_x [expr {($tap_x(0) + $tap_x(1)) / 2}]]
set east_half_x [free_x [expr {($tap_x(2) + $tap_x(3)) / 2}]]
set middle_x    [free_x [expr {($west_half_x + $east_half_x) / 2}]]
set root_x      [expr {[$core xMin] + 8 * $dbu}]
set repeater_x  [free_x [expr {($root_x + $middle_x) / 2}]]

# ----------------------------------------------------------------------------
# Buffer placement
# ----------------------------------------------------------------------------

# Trunk buffers are FIRM on the nearest free sites, so that the detailed
# placer moves other cells away from them and never the reverse. Only the
# fixed cells near the point are searched.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc place_firm {inst x y} {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach  [expr {100 * $::dbu}]
    set near {}
    foreach box $::fixed_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x_max > $x - $reach && $x_min < $x + $reach && $y_max > $y - $reach && $y_min < $y + $reach} {
            lappend near $box
        }
    }

    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set distance_y [expr {abs([$box yMin] + $height / 2 - $y)}]
        if {$distance_y > 8 * $height || [$box xMin] > $x || [$box xMax] < $x} {
            continue
        }
        set site  [[$row getSite] getWidth]
        set start [expr {round(($x - $width / 2 - [$box xMin]) / double($site))}]
        for {set step 0} {$step < 200} {incr step} {
            set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
            set left  [expr {[$box xMin] + ($start + $offset) * $site}]
            set right [expr {$left + $width}]
            if {$left < [$box xMin] || $right > [$box xMax]} {
                continue
            }
            set free 1
            foreach fixed $near {
                lassign $fixed x_min y_min x_max y_max
                if {$left < $x_max && $right > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set cost [expr {abs($left + $width / 2 - $x) + $distance_y}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $left [$box yMin] [$row getOrient]]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "clock: no free site for [$inst getName] near [microns $x], [microns $y] um"
    }
    lassign $best cost left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend ::fixed_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
}

# A clock buffer at x, y on the net input. Its output net takes its name.
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] clock_buffer_$name]
    set output [odb::dbNet_create $::block clock_$name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    place_firm $inst $x $y
    return $output
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set strong sky130_fd_sc_hd__clkbuf_16
set light  sky130_fd_sc_hd__clkbuf_8

# The root stands beside the pin, and its net reaches the middle of the
# strip through one repeater. There one buffer drives each half.
set root_net     [clock_buffer root     $strong $root_x     $trunk_y $clock_net]
set repeater_net [clock_buffer repeater $strong $repeater_x $trunk_y $root_net]
set half_net(west) [clock_buffer middle_west $strong $middle_x $trunk_y $repeater_net]
set half_net(east) [clock_buffer middle_east $strong $middle_x $trunk_y $repeater_net]

# At the middle of each half, one buffer for each slice, so that every long
# wire has a driver of its own. The west region hangs on the west half at
# the same depth as the slices.
set tap_net(0)    [clock_buffer west_half_slice0 $strong $west_half_x $trunk_y $half_net(west)]
set tap_net(1)    [clock_buffer west_half_slice1 $strong $west_half_x $trunk_y $half_net(west)]
set tap_net(west) [clock_buffer west_half_region $strong $west_half_x $trunk_y $half_net(west)]
set tap_net(2)    [clock_buffer east_half_slice2 $strong $east_half_x $trunk_y $half_net(east)]
set tap_net(3)    [clock_buffer east_half_slice3 $strong $east_half_x $trunk_y $half_net(east)]

# clk_reg gets a root beside its pin too, and the tree builder's own tree
# below it.
set register_net [$block findNet clk_reg]
if {$register_net eq "NULL" || [llength [$register_net getBTerms]] != 1} {
    error "clock: clk_reg is not a net driven by its port"
}
set register_sinks [$register_net getITerms]
set register_pin   [[lindex [$register_net getBTerms] 0] getBBox]
set register_y     [expr {([$register_pin yMin] + [$register_pin yMax]) / 2}]
set register_root  [clock_buffer register_root $strong $root_x $register_y $register_net]
foreach iterm $register_sinks {
    $iterm disconnect
    $iterm connect $register_root
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# At a tap every kind of sink gets a buffer of its own: the partition's pin,
# the SRAM clock pins, the plain registers of each band, and the clock gates
# of each band in groups of at most six, taken from west to east. The kinds
# can then be brought to one arrival once the leaf trees stand. The
# partition's pin and the clock gates are driven straight from their
# buffers. The registers behind the gates are the latest sinks of a slice,
# and a leaf tree ahead of the gates would add two buffers to their path.
set gates_per_buffer 6

proc west_to_east {iterms} {
    set placed {}
    foreach iterm $iterms {
        lappend placed [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
    return [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
}

set clock_taps {}
set clock_leaf_nets {}
foreach slice {west 0 1 2 3} {
    set groups {}
    foreach kind {partition memories registers_north registers_gap registers_south} {
        if {[info exists sinks($slice,$kind)]} {
            lappend groups $kind $sinks($slice,$kind)
        }
    }
    foreach band {north gap south} {
        if {![info exists sinks($slice,gates_$band)]} {
            continue
        }
        set gates [west_to_east $sinks($slice,gates_$band)]
        set count [expr {([llength $gates] + $gates_per_buffer - 1) / $gates_per_buffer}]
        set size  [expr {([llength $gates] + $count - 1) / $count}]
        for {set group 0} {$group < $count} {incr group} {
            set first [expr {$group * $size}]
            lappend groups gates_${band}_$group [lrange $gates $first [expr {$first + $size - 1}]]
        }
    }

    foreach {kind iterms} $groups {
        set master [expr {$kind in {partition memories} ? $light : $strong}]
        set net [clock_buffer tap${slice}_$kind $master $tap_x($slice) $trunk_y $tap_net($slice)]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend clock_taps [list $slice $kind]
        puts [format "clock: slice %-4s %-15s %4d sinks" $slice $kind [llength $iterms]]

        # A gated net gets a leaf tree only when it is named.
        if {[string match gates_* $kind]} {
            foreach iterm $iterms {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend clock_leaf_nets [[$output getNet] getName]
                    }
                }
            }
        } elseif {$kind ne "partition"} {
            lappend clock_leaf_nets [$net getName]
        }
    }
}

lappend clock_leaf_nets [$register_root getName]

# The tree builder splits its argument at spaces, so the escaped names of
# gated nets must not be braced as list elements.
set clock_leaf_nets [join $clock_leaf_nets " "]

# ----------------------------------------------------------------------------
# Matching the taps
# ----------------------------------------------------------------------------

# Called once the leaf trees stand and are legalized. The units matched are
# the partition, SRAM and register buffers of each tap, and each clock gate.
# A unit is judged by the mean arrival of its sinks at the slow corner: the
# partition's clock pin plus its own insertion delay, the SRAM clock pins,
# the register clock pins, or the registers behind the gate. Every unit
# that arrives early gets a chain of buffers ahead of it, until all lie
# within about half a buffer delay of the latest.

# Sink pins below a net, through the buffers of a leaf tree
proc sinks_below {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend found {*}[sinks_below [get_nets -of_objects $output]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

proc output_net {cell} {
    return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# {name slice kind input sinks}, where input is the pin that a chain is
# inserted ahead of
proc clock_units {} {
    set units {}
    foreach tap $::clock_taps {
        lassign $tap slice kind
        set buffer [get_cells clock_buffer_tap${slice}_$kind]
        if {![string match gates_* $kind]} {
            lappend units [list [get_full_name $buffer] $slice $kind [get_pins [get_full_name $buffer]/A] \
                               [sinks_below [output_net $buffer]]]
            continue
        }
        foreach pin [get_pins -of_objects [output_net $buffer] -filter "direction == input"] {
            set gate [get_cells -of_objects $pin]
            lappend units [list [get_full_name $gate] $slice gate $pin [sinks_below [output_net $gate]]]
        }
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

# A view from placement loads the partition's pin with the partition's
# whole unbuffered clock net (4.6 pF at present), which makes the arrival at
# the pin meaningless. Until the view comes from the partition's tree, the
# partition buffer is taken to be as fast as its sibling for the SRAMs.
proc unit_arrival {unit} {
    lassign $unit name slice kind input sinks
    if {$kind ne "partition"} {
        return [mean_arrival $sinks]
    }
    if {$::latency_source eq "view"} {
        return [expr {[mean_arrival $sinks] + $::partition_latency}]
    }
    set sibling clock_buffer_tap${slice}_memories
    set delay [expr {[get_property [get_pins $sibling/X] arrival_max_rise] \
                         - [get_property [get_pins $sibling/A] arrival_max_rise]}]
    set buffer [get_pins clock_buffer_tap${slice}_partition/A]
    return [expr {[get_property $buffer arrival_max_rise] + $delay + $::partition_latency}]
}

proc match_clock_taps {{delay_cell sky130_fd_sc_hd__clkbuf_2} {rounds 8}} {
    estimate_parasitics -placement
    set units [clock_units]

    # Every unit is brought to the one that arrives latest without help.
    set start {}
    foreach unit $units {
        lappend start [list [unit_arrival $unit] [lindex $unit 0]]
    }
    set start [lsort -real -decreasing -index 0 $start]
    set target [lindex $start 0 0]
    foreach entry [lrange $start 0 4] {
        puts [format "clock: latest before matching %6.3f ns  %s" {*}$entry]
    }

    # A first buffer is inserted alone, and its delay sets how many follow.
    foreach unit $units {
        lassign $unit name
        dict set head $name [lindex $unit 3]
        dict set added $name 0
        dict set step  $name ""
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set inserted 0
        foreach unit $units {
            lassign $unit name
            set early [expr {$target - [unit_arrival $unit]}]
            set unit_step [dict get $step $name]
            set count [expr {$unit_step eq "" ? ($early > 0.1) : round($early / $unit_step)}]
            dict set inserted_now $name $count
            for {set index 0} {$index < $count} {incr index} {
                set load [dict get $head $name]
                set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
                insert_buffer -load_pins $load -buffer_cell $delay_cell \
                    -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
                    -buffer_name clock_delay -net_name clock_delay_net

                # The command appends a number to the names that it is given,
                # so the new buffer is found as the driver of the load.
                set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
                dict set head $name [get_pins -of_objects [get_cells -of_objects $driver] \
                                         -filter "direction == input"]
                dict incr added $name
                incr inserted
            }
        }
        if {!$inserted} {
            break
        }

        # New buffers stand on their load until they are legalized, which
        # stretches the chain, so each round is judged after legalizing.
        detailed_placement
        estimate_parasitics -placement

        # The step of a chain is the delay of its last buffer. The first
        # buffer of a chain gives less than that to the unit, since it also
        # sharpens the edge at the buffer behind it.
        foreach unit $units {
            lassign $unit name
            if {[dict get $inserted_now $name] > 0} {
                set last   [dict get $head $name]
                set output [get_pins -of_objects [get_cells -of_objects $last] -filter "direction == output"]
                set delay  [expr {[get_property $output arrival_max_rise] \
                                      - [get_property $last arrival_max_rise]}]
                dict set step $name [expr {max($delay, 0.05)}]
            }
        }
    }

    set all {}
    foreach unit $units {
        lassign $unit name slice kind input sinks
        set times [lmap pin $sinks {get_property $pin arrival_max_rise}]
        if {$kind ne "partition"} {
            lappend all {*}$times
        }
        puts [format "clock: %-4s %-15s %4d sinks %6.3f to %6.3f ns, mean %6.3f, %2d delay buffers  %s" \
                  $slice $kind [llength $sinks] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                  [unit_arrival $unit] [dict get $added $name] $name]
    }
    puts [format "clock: matched to %.3f ns at the slow corner, top sinks %.3f to %.3f ns" \
              $target [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}
