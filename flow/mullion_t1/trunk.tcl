# ============================================================================
# trunk.tcl
# The clk_core trunk's nets and its met5 band
# ============================================================================

# Nets of the clock_trunk rule that span over 200 um. The rule also passes
# to the delay buffers that the clock-tree stage puts on the trunk, whose
# nets are short and stay with the router.
proc trunk_nets {block} {
    set reach [expr {200 * [$block getDbUnitsPerMicron]}]
    set trunk {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
            continue
        }
        set xs [lmap iterm [$net getITerms] {lindex [$iterm getAvgXY] 1}]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $reach} {
            lappend trunk $net
        }
    }
    if {[llength $trunk] != 8} {
        error "trunk: [llength $trunk] nets of the clock_trunk rule span over 200 um, expected 8"
    }
    return $trunk
}

# The met5 free between the two straps round the trunk's pins, less the
# trunk's width (3.2 um) from each strap, as {low high} in database units
proc trunk_band {block nets} {
    set pin_ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "trunk: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            lappend pin_ys $y
        }
    }
    set trunk_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]

    set met5 [[ord::get_db_tech] findLayer met5]
    set die  [$block getDieArea]
    set low  [$die yMin]
    set high [$die yMax]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $met5} {
                    continue
                }
                if {[$box yMax] <= $trunk_y && [$box yMax] > $low} {
                    set low [$box yMax]
                }
                if {[$box yMin] >= $trunk_y && [$box yMin] < $high} {
                    set high [$box yMin]
                }
            }
        }
    }
    set clearance [expr {int(3.2 * [$block getDbUnitsPerMicron])}]
    return [list [expr {$low + $clearance}] [expr {$high - $clearance}]]
}
