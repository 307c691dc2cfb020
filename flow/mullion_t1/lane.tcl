# ============================================================================
# lane.tcl
# Read-back lane gates in the margins
# ============================================================================

# Global placement put the gates that pass one checker's result on to the
# next wrapper at the height of the column gaps, where every partition
# stands in the way. Each hop then detoured through a margin, on nets of up
# to 0.57 pF, and the lane missed its 12 ns crossing bound by 1.07 ns (R42).
# A gate that merges the results of two or more checkers is therefore moved
# into the margin of its lane at the same x, where nothing stands between
# the slices: the segment SRAMs' lane into the north margin, the
# coefficient SRAMs' into the south margin. Gates in the west region stay.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc lane_output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Checker results and the gates that carry them
# ----------------------------------------------------------------------------

# Each gate collects the checkers in its fan-in, stopping at registers.
array set sources {}
set pending {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_(?:seg|coef)mem[0-3]\.u_check[01])\.(misr|pass)} [$inst getName] -> checker]} {
        continue
    }
    foreach net [lane_output_nets $inst] {
        lappend pending [list $net $checker]
    }
}
if {[llength $pending] == 0} {
    error "lane: no checker result register found"
}
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net checker
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[info exists sources($name)] && $checker in $sources($name)} continue
        lappend sources($name) $checker
        foreach out [lane_output_nets $inst] {
            lappend pending [list $out $checker]
        }
    }
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set north_y {}
set south_y {}
set west_x  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_(seg|coef)mem[0-3]\.} [$inst getName] -> kind]} {
        continue
    }
    set box [$inst getBBox]
    if {$kind eq "seg"} {
        lappend north_y [$box yMax]
    } else {
        lappend south_y [$box yMin]
    }
    lappend west_x [$box xMin]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_y [expr {[tcl::mathfunc::max {*}$north_y] + 3 * $row_height}]
set south_y [expr {[tcl::mathfunc::min {*}$south_y] - 4 * $row_height}]
set west_x  [tcl::mathfunc::min {*}$west_x]

set moved {seg 0 coef 0}
foreach name [array names sources] {
    if {[llength $sources($name)] < 2} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {$x < $west_x} continue
    set kinds [lsort -unique [lmap checker $sources($name) {regsub {^u_(seg|coef)mem.*} $checker {\1}}]]
    if {[llength $kinds] != 1} continue
    set kind [lindex $kinds 0]
    $inst setLocation $x [expr {$kind eq "seg" ? $north_y : $south_y}]
    dict incr moved $kind
}
puts "lane: [dict get $moved seg] segment lane gates to the north margin, [dict get $moved coef] coefficient lane gates to the south margin"
