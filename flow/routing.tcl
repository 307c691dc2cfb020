# ============================================================================
# routing.tcl
# Congestion policy and detailed routing with its antenna pass
# ============================================================================

# At the top, the abstracts of the partitions and the SRAMs obstruct every
# layer up to their edges, where their pins lie. Global routing counts an
# overflow in each GCell that holds such a pin and cannot remove it, so the
# top goes on with that congestion, which its report lists, and the
# detailed router reaches the pins from outside.
# The partition goes on too, because without the flag the repair's
# rerouting of its new nets stopped with GRT-0183 (heap underflow in the
# maze router) on a route that had no overflow (R42). Its routes are read
# for overflow before detailed routing starts (global_route.tcl).
set congestion_flags {-allow_congestion}

# Detailed routing, then antenna passes: a net that the router lengthened
# past the rule gets a diode and is routed again. Started on the routed
# partition after 444 diodes, the router stalled at 200 met1 shorts with
# iterations of 17 minutes on one thread (R26), where passes in place after
# 11 to 404 diodes had converged (R25). After a repair that adds or moves
# more cells than whole_reroute_threshold allows, the nets of those cells
# therefore take fresh guides, every other net keeps its own, and the level
# is routed again whole. Smaller repairs are routed in place, since whole
# routes move every net: three whole passes left 25 of the top's nets over
# the rule (R26), where passes in place had left one (R25). The reports
# are named after the stage.
proc route_with_antenna_pass {stage {passes 1}} {
    set drc_report     $::report_dir/${stage}_drc.rpt
    set antenna_report $::report_dir/${stage}_antenna.rpt

    route_in_place $drc_report
    check_antennas -report_file $antenna_report
    for {set pass 0} {$pass < $passes && [ant::antenna_violation_count] > 0} {incr pass} {
        set kept   [guide_lines]
        set placed [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set placed [$inst getName] [$inst getLocation]
        }

        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10

        set changed {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![dict exists $placed $name] || [dict get $placed $name] ne [$inst getLocation]} {
                lappend changed $inst
            }
        }
        puts "route: [llength $changed] cells added or moved by the antenna repair"
        # The repair places its diodes without the tie cells' padding, even
        # with the padding set: at the top it put ANTENNA_1262 against the
        # tie cell u_segmem1.u_macro_30, and the ECO round's placement check
        # stopped on it (DPL-0033, R27 and R28). The added and moved cells
        # are therefore legalized again with every other cell locked; that
        # diode then moved by one site and the check passed (R28 trial).
        legalize_only [lmap inst $changed {$inst getName}]
        if {[llength $changed] > [whole_reroute_threshold]} {
            reroute_on_guides $stage $kept [nets_of_cells $changed]
        } else {
            puts "route: [clear_guide_congestion] nets had guides marked congested"
        }
        route_in_place $drc_report
        check_antennas -report_file $antenna_report
    }
}

# Number of cells that an antenna repair may add or move before the level
# is routed again whole. The partition routed in place after 359 diodes
# went from 5,443 violations to 425 in eight iterations and then slowed to
# one thread on the last tenth of each (R27), as it had stalled at 200
# after 444 (R26), where its whole route after 444 ended clean (R26). It
# routed in place cleanly after 38 (R26, first ECO round), so it is
# routed again whole above 100. The top keeps 400, since its whole passes
# left more nets over the rule (R26).
proc whole_reroute_threshold {} {
    return [expr {$::level eq "mullion_t1" ? 400 : 100}]
}

# Number of cells that an ECO round's repair may change and still be routed
# in place (eco.tcl). The top returns -1, so that it is always routed whole:
# its routes in place left six of the trunk's nets, which carry a
# non-default rule, open (the trial stage in R34 and R35, and the second
# round of R37, 144 cells), where its whole routes kept them connected
# (R31, R37's first round).
proc eco_in_place_limit {} {
    return [expr {$::level eq "mullion_t1" ? -1 : 200}]
}

proc route_retrying_access {drc_report} {
    for {set attempt 0} {$attempt < 8} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pin ""
        regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin
        if {$pin eq ""} {
            error "detailed route stopped: $message"
        }
        set inst_name [regsub {/[^/]+$} $pin {}]
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "detailed route stopped at $pin, whose cell is not found"
        }
        puts "route: $pin has no access point, [unroute_cells [list $inst]] nets of [$inst getName] routed again"
    }
    error "detailed route stopped eight times on pins without access points"
}

# Where the router ends with violations, the nets that its report names
# lose their wires and are routed again, at most twice. In R23's first
# ECO round of the partition this did not remove its 240 violations, whose
# cause is not found.
proc route_in_place {drc_report} {
    route_retrying_access $drc_report
    for {set round 0} {$round < 2} {incr round} {
        set handle [open $drc_report]
        set names [regexp -all -inline {net:(\S+)} [read $handle]]
        close $handle
        set nets [dict create]
        foreach {match name} $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $name $net
            }
        }
        set count [unroute_nets $nets]
        if {$count == 0} {
            return
        }
        puts "route: $count nets named in the router's violations routed again"
        route_retrying_access $drc_report
    }
}

# ----------------------------------------------------------------------------
# Changes on a routed database
# ----------------------------------------------------------------------------

# Each cell's master, place and orientation and the net on each of its
# pins, so that a repair's changes can be found afterwards
proc cell_state {inst} {
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

# Names of the cells added, resized or moved since the states given
proc cells_placed_since {before} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lrange [dict get $before $name] 0 3] ne [lrange [cell_state $inst] 0 3]} {
            lappend names $name
        }
    }
    return $names
}

# The cells added, resized, moved or reconnected since the states given
proc cells_changed_since {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalizes the named cells with every other placed cell locked, so that no
# settled cell moves and no net is routed again for a neighbour's sake. In
# R17 the legalizer moved enough of them that 746 nets were routed again.
proc legalize_only {names} {
    set movable [dict create]
    foreach name $names {
        dict set movable $name 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Removes the wires of every signal net on the given cells, so that the
# detailed router routes them again, and returns the number of nets.
proc unroute_cells {insts} {
    set touched [nets_of_cells $insts]
    unroute_nets $touched
    return [dict size $touched]
}

# Removes the wires of the nets in a dictionary of name and net, and
# returns the number of nets that had wires.
proc unroute_nets {nets} {
    set count 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Guides of every net in the database, as the lines of a guide file
proc guide_lines {} {
    set lines [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set entries {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend entries "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        if {[llength $entries] > 0} {
            dict set lines [$net getName] $entries
        }
    }
    return $lines
}

# Routing of a changed database again. Every net that keeps its pins keeps
# the guides that its wires were routed on, and only the changed nets take
# fresh ones. Every signal net then loses its wires and is routed again on
# those guides. With fresh guides for every net and the other nets' wires
# kept, the router left 297 shorts that 64 iterations did not remove (R23,
# partition), and with the old guides and the other wires kept it left 332
# (R24). The merged guides are written as route_STAGE.guide.
proc reroute_on_guides {stage kept changed} {
    merge_fresh_guides $stage $kept $changed
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
    return [unroute_nets $nets]
}

# Fresh guides from a new global route for the changed nets, the kept ones
# for every other net that has them, merged into route_STAGE.guide and
# read in. The ECO rounds' routes in place use it alone (eco.tcl).
proc merge_fresh_guides {stage kept changed} {
    set fresh_file $::level_dir/route_${stage}_fresh.guide
    global_route -congestion_iterations 10 -allow_congestion -resistance_aware -guide_file $fresh_file

    set handle [open $fresh_file]
    set fresh [dict create]
    set name ""
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "("} {
            continue
        } elseif {$line eq ")"} {
            set name ""
        } elseif {$name eq ""} {
            set name $line
            dict set fresh $name {}
        } else {
            dict lappend fresh $name $line
        }
    }
    close $handle

    set merged_file $::level_dir/route_$stage.guide
    set handle [open $merged_file w]
    set taken 0
    dict for {name lines} $fresh {
        if {![dict exists $changed $name] && [dict exists $kept $name]} {
            set lines [dict get $kept $name]
        } else {
            incr taken
        }
        puts $handle "$name\n(\n[join $lines \n]\n)"
    }
    close $handle
    read_guides $merged_file
    puts "route: fresh guides for $taken nets, kept guides for [expr {[dict size $fresh] - $taken}]"
}

# The antenna repair routes the nets of its diodes again globally, and on a
# level without -allow_congestion it marks their new guides congested where
# a GCell on their way is full. The detailed router then refuses to start
# (DRT-0352, R26 partition, second ECO round, after 16 diodes), although
# every other net is routed and the router reaches such GCells from
# outside, as it does at the top. Each such net's guides are written again
# with the same boxes, unmarked. Returns the number of nets.
proc clear_guide_congestion {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set marked 0
        set boxes {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                set marked 1
            }
            set box [$guide getBox]
            lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isConnectedToTerm] [$guide isJumper]]
        }
        if {!$marked} {
            continue
        }
        $net clearGuides
        foreach entry $boxes {
            lassign $entry layer via x0 y0 x1 y1 term jumper
            # A NULL via layer crashes the create command; a guide without
            # one counts on its own layer.
            if {$via eq "NULL"} {
                set via $layer
            }
            set guide [odb::dbGuide_create $net $layer $via [odb::Rect rect_$count $x0 $y0 $x1 $y1] 0]
            $guide setIsConnectedToTerm $term
            $guide setIsJumper $jumper
        }
        incr count
    }
    return $count
}

# Signal nets on the given cells, as a dictionary of name and net
proc nets_of_cells {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Runs a repair command, and where it stops on an error keeps what it did
# until then and says so. Returns 1 when the command ended normally.
proc repair_step {what command} {
    if {[catch {uplevel #0 $command} message]} {
        puts "$what stopped ($message)"
        return 0
    }
    return 1
}
