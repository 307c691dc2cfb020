# ============================================================================
# session.tcl
# Routing settings of every top session, then its stage
# ============================================================================

# This global router counts every layer over a placed block as full,
# although the partitions and the SRAMs obstruct met1 to met4 only. Nets
# between two column gaps then went down a channel, along a margin and
# back, on met1 and met2: _01069_ took 2,322 um of wire for 354 um between
# its pins in the gap of column 2, with 1.88 ns of slew at ss, and the gap
# of column 0 kept the top's 125 overflows (R47, R49). Each global route of
# the top therefore sees the blocks' masters as core cells, whose
# obstructions it then takes layer by layer (R40). met5 keeps every track,
# since a GCell holds two of them and any adjustment takes a whole one.
# Over the partitions, the trunk's met5 band is left to the trunk, whose
# guides trunk_routes.tcl writes: in R40 the trunk's wide wires shorted
# with signal nets that the router had put beside them over u_dec0.
# Every other step, the detailed router included, reads the blocks as
# blocks.
rename global_route global_route_stock
rename set_global_routing_layer_adjustment layer_adjustment_stock
rename detailed_route detailed_route_stock

proc set_global_routing_layer_adjustment {layer adjustment} {
    if {$layer eq "met5"} {
        set adjustment 0.0
    }
    layer_adjustment_stock $layer $adjustment
}

set trunk_band_reserved 0

proc global_route {args} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    if {!$::trunk_band_reserved} {
        source $::env(FLOW_DIR)/mullion_t1/trunk.tcl
        lassign [trunk_band $block [trunk_nets $block]] low high
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "mullion_dec"} {
                continue
            }
            set box [$inst getBBox]
            set_global_routing_region_adjustment \
                [list [expr {[$box xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
                      [expr {[$box xMax] / double($dbu)}] [expr {$high / double($dbu)}]] \
                -layer met5 -adjustment 1.0
        }
        puts [format "session: met5 from %.2f to %.2f um kept for the trunk over the partitions" \
                  [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
        set ::trunk_band_reserved 1
    }

    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && $master ni $masters} {
            lappend masters $master
        }
    }
    set types [lmap master $masters {$master getType}]
    foreach master $masters {
        $master setType CORE
    }
    catch {global_route_stock {*}$args} message options
    foreach master $masters type $types {
        $master setType $type
    }
    return -options $options $message
}

# met5 is kept to its own direction. Over a partition no via reaches met4,
# and the router turned net20385 up on met5 across a strap pair over u_dec1
# at two places, four shorts that its two rounds of routes in place kept
# (R50 trial). Routed again with met5 east and west only, it ended clean.
proc detailed_route {args} {
    detailed_route_set_unidirectional_layer met5
    return [detailed_route_stock {*}$args]
}

source $::env(STAGE_SCRIPT)
