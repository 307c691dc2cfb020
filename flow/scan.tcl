# ============================================================================
# scan.tcl
# Scan chain stitching by location after global placement
# ============================================================================

set scan_block [ord::get_db_block]
set scan_dbu   [$scan_block getDbUnitsPerMicron]

set chain_limit  2200
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set port_buffer  [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

# Bands of six to eight rows gave the shortest chains on both placed
# levels, a third shorter than bands of two or of twenty rows.
set row_height  [[[lindex [$scan_block getRows] 0] getSite] getHeight]
set band_height [expr {8 * $row_height}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Port or clock gate at the root of a flop's clock net
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            *__sdlclkp_* - *__dlclkp_* { set input CLK }
            *__clkbuf_* - *__buf_*     { set input A }
            default {
                error "scan: clock net [$net getName] is driven by [$inst getName], which the chains cannot follow"
            }
        }
        set net [[$inst findITerm $input] getNet]
    }
    error "scan: clock of [$net getName] not traced to a port"
}

proc distance {x0 y0 x1 y1} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Serpentine through horizontal bands, from the corner nearest the point
# where the chain arrives.
proc serpentine {names from_x from_y} {
    set y_low  [tcl::mathfunc::min {*}[lmap name $names {set ::flop_y($name)}]]
    set y_high [tcl::mathfunc::max {*}[lmap name $names {set ::flop_y($name)}]]
    set best {}
    foreach start {bottom top} {
        set bands [dict create]
        foreach name $names {
            if {$start eq "bottom"} {
                set band [expr {int(($::flop_y($name) - $y_low) / $::band_height)}]
            } else {
                set band [expr {int(($y_high - $::flop_y($name)) / $::band_height)}]
            }
            dict lappend bands $band [list $::flop_x($name) $name]
        }
        foreach direction {-increasing -decreasing} {
            set order {}
            foreach band [lsort -integer [dict keys $bands]] {
                foreach entry [lsort -real -index 0 $direction [dict get $bands $band]] {
                    lappend order [lindex $entry 1]
                }
                set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
            }
            set first [lindex $order 0]
            set gap [distance $from_x $from_y $::flop_x($first) $::flop_y($first)]
            if {$best eq "" || $gap < $best_gap} {
                set best     $order
                set best_gap $gap
            }
        }
    }
    return $best
}

# A synchronizer's first stage goes straight before its second stage, so
# that its output reaches only that flop.
proc with_first_stages {order} {
    set result {}
    foreach name $order {
        if {[info exists ::first_stage($name)]} {
            lappend result $::first_stage($name)
        }
        lappend result $name
    }
    return $result
}

proc port_center {name} {
    set bterm [$::scan_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name is missing"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cell placed at a point inside the core, for detailed placement to legalize
proc place_near {inst x y} {
    set core [$::scan_block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc remove_if_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    if {![string match sky130_fd_sc_hd__sdf* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[$inst findITerm CLK] eq "NULL"} {
        error "scan: $name ([$master getName]) is clocked on the falling edge, which the lock-up rule does not cover"
    }
    set location [$inst getLocation]
    set flop_inst($name)  $inst
    set flop_x($name)     [lindex $location 0]
    set flop_y($name)     [lindex $location 1]
    set flop_clock($name) [[$inst findITerm CLK] getNet]
    set flop_root($name)  [clock_root $flop_clock($name)]
    set flop_reset($name) [expr {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"}]
    lappend flops $name
}
set flop_count [llength $flops]

foreach name $flops {
    if {[string match *_sync.stage1_reg $name]} {
        set second [string map {stage1_reg stage2_reg} $name]
        if {![info exists flop_inst($second)]} {
            error "scan: synchronizer stage $name has no scan flop $second after it"
        }
        set first_stage($second) $name
    }
}
set pool [lmap name $flops {
    if {[string match *_sync.stage1_reg $name]} continue
    set name
}]

# ----------------------------------------------------------------------------
# Trunk branches
# ----------------------------------------------------------------------------

# At the top, clk_core has one tap per slice, which starts at the west edge
# of its SRAM column, and one for the west region. clk_reg is a tree of
# its own. A partition is one branch.
set slice_starts {}
if {$level eq "mullion_t1"} {
    foreach slice {0 1 2 3} {
        set column_west {}
        foreach inst [$scan_block getInsts] {
            if {[$inst isBlock] && [regexp "^u_(segmem|coefmem)$slice\\." [$inst getName]]} {
                set west [[$inst getBBox] xMin]
                set column_west [expr {$column_west eq "" ? $west : min($column_west, $west)}]
            }
        }
        if {$column_west eq ""} {
            error "scan: no SRAM column found for slice $slice"
        }
        lappend slice_starts $column_west
    }
}

proc branch_of {name} {
    if {$::flop_root($name) ne "clk_core" || [llength $::slice_starts] == 0} {
        return $::flop_root($name)
    }
    set branch clk_core/west
    foreach slice {0 1 2 3} start $::slice_starts {
        if {$::flop_x($name) >= $start} {
            set branch clk_core/slice$slice
        }
    }
    return $branch
}

foreach name $flops {
    if {$flop_root($name) ni {clk_core clk_reg}} {
        error "scan: $name is clocked from $flop_root($name), which no chain takes"
    }
    set flop_branch($name) [branch_of $name]
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# Each chain is a list of segments, each the flops of one branch.
set chains [dict create]

if {$level eq "mullion_dec"} {
    # Two chains split by height: the south half first, both starting at
    # the test pins in the middle of the west edge.
    set sorted [lmap entry [lsort -real -index 0 [lmap name $pool {list $flop_y($name) $name}]] {lindex $entry 1}]
    set half [expr {([llength $flops] + 1) / 2}]
    dict set chains 0 [list [lrange $sorted 0 $half-1]]
    dict set chains 1 [list [lrange $sorted $half end]]
} else {
    # Chain 8 holds the clk_reg flops and the west part of clk_core, chain
    # 9 the east part, cut at the x that makes them equally long. Each runs
    # east through the north half and back west through the south half, so
    # that both its ends lie near the test pins on the west edge.
    set register_flops [lmap name $pool {expr {$flop_root($name) eq "clk_reg" ? $name : [continue]}}]
    set core_flops     [lmap name $pool {expr {$flop_root($name) eq "clk_core" ? $name : [continue]}}]
    set core_flops [lmap entry [lsort -real -index 0 [lmap name $core_flops {list $flop_x($name) $name}]] {lindex $entry 1}]
    set register_count [llength [with_first_stages $register_flops]]
    set west_count [expr {([llength $flops] + 1) / 2 - $register_count}]
    set parts [list [lrange $core_flops 0 $west_count-1] [lrange $core_flops $west_count end]]

    set die [$scan_block getDieArea]
    set y_middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set legs {
        north {west slice0 slice1 slice2 slice3}
        south {slice3 slice2 slice1 slice0 west}
    }
    foreach chain {8 9} part $parts {
        set segments {}
        if {$chain == 8} {
            lappend segments $register_flops
        }
        foreach {half branches} $legs {
            foreach branch $branches {
                set members {}
                foreach name $part {
                    set north [expr {$flop_y($name) >= $y_middle}]
                    if {$flop_branch($name) eq "clk_core/$branch" && $north == ($half eq "north")} {
                        lappend members $name
                    }
                }
                if {[llength $members] > 0} {
                    lappend segments $members
                }
            }
        }
        dict set chains $chain $segments
    }
}

# ----------------------------------------------------------------------------
# Shift order
# ----------------------------------------------------------------------------

# Within a chain each segment runs as a serpentine from where the last one
# ended. A lock-up latch joins segments of different clocks or branches.
set orders [dict create]
foreach chain [dict keys $chains] {
    # Both ports must exist
    lassign [port_center "scan_in\[$chain\]"] tail_x tail_y
    port_center "scan_out\[$chain\]"

    set order {}
    foreach segment [dict get $chains $chain] {
        if {[llength $segment] == 0} {
            continue
        }
        set part [with_first_stages [serpentine $segment $tail_x $tail_y]]
        if {[llength $order] > 0 && $flop_branch([lindex $order end]) ne $flop_branch([lindex $part 0])} {
            lappend order latch
        }
        lappend order {*}$part
        set tail_x $flop_x([lindex $order end])
        set tail_y $flop_y([lindex $order end])
    }

    # The last flop drives scan_out in functional mode too, so it must have
    # a reset, to keep that output known after reset. A synchronizer pair
    # is never split to find one. When the last segment has none, as where
    # it holds only capture and signature flops, the nearest one of an
    # earlier segment is moved to the end behind a lock-up latch.
    if {!$flop_reset([lindex $order end])} {
        set position [llength $order]
        set crossed 0
        while {[incr position -1] >= 0} {
            set name [lindex $order $position]
            if {$name eq "latch"} {
                set crossed 1
                continue
            }
            if {$flop_reset($name) && ![string match *_sync.stage*_reg $name]} {
                set order [lreplace $order $position $position]
                if {$crossed} {
                    lappend order latch
                }
                lappend order $name
                break
            }
        }
        if {$position < 0} {
            error "scan: chain $chain has no flop with a reset to end on"
        }
        set joined {}
        foreach name $order {
            if {$name ne "latch" || [lindex $joined end] ne "latch"} {
                lappend joined $name
            }
        }
        set order $joined
    }
    dict set orders $chain $order
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set faults {}
set placed 0
foreach chain [dict keys $orders] {
    set order [dict get $orders $chain]
    set length [llength [lsearch -all -inline -not -exact $order latch]]
    incr placed $length
    if {$length > $chain_limit} {
        lappend faults "chain $chain holds $length flops, over the limit of $chain_limit"
    }
    foreach name $order {
        if {$name ne "latch" && [incr seen($name)] > 1} {
            lappend faults "$name is in more than one chain"
        }
    }
}
foreach name $flops {
    if {![info exists seen($name)]} {
        lappend faults "$name is in no chain"
    }
}
if {$placed != $flop_count} {
    lappend faults "$placed flops in chains against $flop_count scan flops"
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-14s %s" level $level]
puts $report [format "%-14s %d" scan_flops $flop_count]
puts $report [format "%-14s %d" chain_limit $chain_limit]
puts $report [format "%-14s %.2f um" band_height [expr {double($band_height) / $scan_dbu}]]
puts $report ""
puts $report [format "%-6s %-12s %-12s %7s %8s %10s" chain scan_in scan_out length latches wire_um]
set ends {}
foreach chain [dict keys $orders] {
    set order [dict get $orders $chain]
    set members [lsearch -all -inline -not -exact $order latch]

    # Estimated wire, pin to pin through every flop
    lassign [port_center "scan_in\[$chain\]"] x y
    set wire 0
    foreach name $members {
        set wire [expr {$wire + [distance $x $y $flop_x($name) $flop_y($name)]}]
        set x $flop_x($name)
        set y $flop_y($name)
    }
    lassign [port_center "scan_out\[$chain\]"] next_x next_y
    set wire [expr {$wire + [distance $x $y $next_x $next_y]}]

    puts $report [format "%-6s %-12s %-12s %7d %8d %10.0f" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
        [llength $members] [expr {[llength $order] - [llength $members]}] [expr {double($wire) / $scan_dbu}]]
    lappend ends [format "%-6s %-6s %s" $chain first [lindex $members 0]]
    lappend ends [format "%-6s %-6s %s" $chain last [lindex $members end]]
}
puts $report ""
puts $report [format "%-6s %-6s %s" chain end flop]
puts $report [join $ends \n]
foreach fault $faults {
    puts $report "FAIL  $fault"
}
close $report

if {[llength $faults] > 0} {
    error "scan: [lindex $faults 0] ([llength $faults] faults, see $report_dir/scan_chains.rpt)"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set latch_lines {}
foreach chain [dict keys $orders] {
    set order [dict get $orders $chain]

    set net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
    if {[$net getITermCount] > 0} {
        error "scan: scan_in\[$chain\] already drives [$net getITermCount] pins"
    }

    set previous ""
    set latch_index 0
    foreach name $order {
        if {$name eq "latch"} {
            set latch [odb::dbInst_create $scan_block $latch_master "scan_lockup_${chain}_$latch_index"]
            set latch_net [odb::dbNet_create $scan_block "scan_lockup_${chain}_${latch_index}_q"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect $flop_clock($previous)
            [$latch findITerm Q] connect $latch_net
            place_near $latch $flop_x($previous) $flop_y($previous)
            lappend latch_lines [format "%-6s %-18s %-20s %s" $chain [$latch getName] \
                $flop_branch($previous) [$flop_clock($previous) getName]]
            set net $latch_net
            incr latch_index
            continue
        }
        set scan_data [$flop_inst($name) findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set q [$flop_inst($name) findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $scan_block "${name}_q"]
        }
        set net [$q getNet]
        set previous $name
    }

    # scan_out loses its tie-low cell and gets a buffer from the last flop.
    set port_net [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || [$port_net getITermCount] != 1} {
        error "scan: scan_out\[$chain\] is not driven by a single cell"
    }
    set driver_inst [$driver getInst]
    switch -glob [[$driver_inst getMaster] getName] {
        *__conb_* {
            $driver disconnect
            remove_if_unused $driver_inst
            set buffer [odb::dbInst_create $scan_block $port_buffer "scan_output$chain"]
            [$buffer findITerm X] connect $port_net
            place_near $buffer {*}[port_center "scan_out\[$chain\]"]
        }
        *__buf_* {
            set buffer $driver_inst
            set tie_net [[$buffer findITerm A] getNet]
            set tie [$tie_net getFirstOutput]
            if {$tie eq "NULL" || ![string match *__conb_* [[[$tie getInst] getMaster] getName]]} {
                error "scan: the buffer of scan_out\[$chain\] is not fed by a tie cell"
            }
            [$buffer findITerm A] disconnect
            if {[$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
                $tie disconnect
                remove_if_unused [$tie getInst]
                odb::dbNet_destroy $tie_net
            }
        }
        default {
            error "scan: scan_out\[$chain\] is driven by [$driver_inst getName], not a tie cell"
        }
    }
    [$buffer findITerm A] connect $net
}

# The scan inputs get their buffers from buffer_ports, as every other input
# did, which leaves those alone. It also makes the resizer list the new
# latches and buffers as drivers. After a timing-driven placement its list
# is stale, and repair_design would skip their nets.
set cell_count [llength [$scan_block getInsts]]
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4
set added [expr {[llength [$scan_block getInsts]] - $cell_count}]
if {$added != [dict size $orders]} {
    error "scan: buffer_ports added $added input buffers for [dict size $orders] scan inputs"
}

# ----------------------------------------------------------------------------
# Chain list for simulation
# ----------------------------------------------------------------------------

set listing [open $level_dir/scan_chains.txt w]
puts $listing "# chain scan_in scan_out length, then the cells in shift order from scan_in, lock-up latches as latch:NAME"
foreach chain [dict keys $orders] {
    set cells {}
    set latch_index 0
    foreach name [dict get $orders $chain] {
        if {$name eq "latch"} {
            set name "latch:scan_lockup_${chain}_$latch_index"
            incr latch_index
        }
        lappend cells $name
    }
    set length [expr {[llength $cells] - $latch_index}]
    puts $listing "$chain scan_in\[$chain\] scan_out\[$chain\] $length [join $cells { }]"
}
close $listing

set report [open $report_dir/scan_chains.rpt a]
puts $report ""
puts $report [format "%-6s %-18s %-20s %s" chain latch after_branch clock_net]
foreach line $latch_lines {
    puts $report $line
}
if {[llength $latch_lines] == 0} {
    puts $report "none"
}
close $report

puts "scan: [dict size $orders] chains, $flop_count flops, [llength $latch_lines] lock-up latches"
