# ============================================================================
# routing.tcl
# Congestion policy and detailed routing with its antenna pass
# ============================================================================

# At the top, the abstracts of the partitions and the SRAMs obstruct every
# layer up to their edges, where their pins lie. Global routing counts an
# overflow in each GCell that holds such a pin and cannot remove it, so the
# top goes on with that congestion, which its report lists, and the
# detailed router reaches the pins from outside.
set congestion_flags {}
if {$level eq "mullion_t1"} {
    lappend congestion_flags -allow_congestion
}

# Detailed routing, then antenna passes: a net that the router lengthened
# past the rule gets a diode and is routed again. The reports are named
# after the stage.
proc route_with_antenna_pass {stage {passes 1}} {
    set drc_report     $::report_dir/${stage}_drc.rpt
    set antenna_report $::report_dir/${stage}_antenna.rpt

    detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1
    check_antennas -report_file $antenna_report
    for {set pass 0} {$pass < $passes && [ant::antenna_violation_count] > 0} {incr pass} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
        detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1
        check_antennas -report_file $antenna_report
    }
}
