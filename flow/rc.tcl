# ============================================================================
# rc.tcl
# Slow-corner wire estimates from the maximum extraction rules
# ============================================================================

# The platform gives each layer one resistance, close to the kit's minimum
# extraction rules (met1 and met2 0.89 ohm/um; minimum rules 0.94, maximum
# 1.66), and the estimates use it at both corners, while the slow corner is
# extracted with the maximum rules. On R42's partition a fit of each routed
# net's extracted resistance to its wire length (fit_layer_rc.py under
# scripts) gave 3.96 ohm/um on met1 and 2.27 on met2 at ss_100C_1v60, vias
# included. The quad context loop read -0.11 ns placed, -2.15 ns on its
# first global route and -2.80 ns extracted after detailed routing, so the
# repairs at placement and in the ECO rounds worked on wires about half as
# resistive as the routed ones.
#
# At the slow corner each routing layer therefore takes the resistance of a
# minimum-width wire in the maximum rules, the capacitance stays the
# platform's, and the placement estimate's signal wire takes met1's
# figures. Clock wires keep the platform's figures, which the clock budgets
# were measured with. Only the partition reads this file (RC_TCL).

# Resistance of a minimum-width wire on each layer of an OpenRCX rules
# file, in ohms per nanometre (kohm/um, the estimates' unit): the first
# value of each "Metal N RESOVER 0" table. Metal 1 is li1, 2 to 6 are met1
# to met5.
proc rules_wire_resistance {rules} {
    set channel [open $rules]
    set lines [split [read $channel] "\n"]
    close $channel
    set result [dict create]
    set index 0
    foreach line $lines {
        if {[regexp {^Metal\s+(\d+)\s+RESOVER\s+0\s*$} $line -> metal]} {
            set wanted $metal
            continue
        }
        if {[info exists wanted] && [regexp {^DIST\s} $line]} {
            continue
        }
        if {[info exists wanted]} {
            if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
                error "rc: unparsed line after Metal $wanted RESOVER 0 in $rules: $line"
            }
            dict set result $wanted [lindex $line 3]
            unset wanted
        }
    }
    return $result
}

set rc_rules $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
set rc_resistance [rules_wire_resistance $rc_rules]
foreach {metal layer_name} {2 met1 3 met2 4 met3 5 met4 6 met5} {
    if {![dict exists $rc_resistance $metal]} {
        error "rc: no resistance for Metal $metal ($layer_name) in $rc_rules"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    # The capacitance in the estimates' unit (pF/um), as the platform set it.
    set capacitance [expr {[est::layer_capacitance $layer [sta::find_scene slow]] * 1e12 / 1e6}]
    set_layer_rc -corner slow -layer $layer_name \
        -resistance [dict get $rc_resistance $metal] -capacitance $capacitance
}
set_wire_rc -corner slow -signal -layer met1
puts "rc: slow-corner layer resistance from [file tail $rc_rules]:\
      [lmap {metal layer_name} {2 met1 3 met2 4 met3 5 met4 6 met5} {
          format "%s %.3f ohm/um" $layer_name [expr {[dict get $rc_resistance $metal] * 1000}]
      }]"
