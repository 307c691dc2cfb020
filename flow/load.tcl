# ============================================================================
# load.tcl
# Views, design and constraints for an OpenROAD stage
# ============================================================================

set_thread_count 4

set level      $::env(LEVEL)
set level_dir  $::env(LEVEL_DIR)
set report_dir $level_dir/reports
file mkdir $report_dir

# Cells no stage may add
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# Read the views of the corners, then the netlist or a database, then the
# SDC. CORNERS names the corners, and <CORNER>_LIBS their Liberty files.
proc load_design {input {free_mode_controls 1}} {
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
    }

    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }

    if {[file extension $input] ne ".odb"} {
        read_verilog $input
        link_design $::env(LEVEL)
    }

    # The SDC holds the project's derates. These stand only where it is silent.
    set_timing_derate -early 0.95
    set_timing_derate -late  1.05

    # A database from the clock tree on is timed with its tree built, so
    # that clocks propagate and port delays count from the mean arrival at
    # the port registers.
    if {[regexp {^(4_|5_|final)} [file tail $input]]} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FILE)

    # The mode controls stay free while the layout is built: scan mode,
    # shift enable and, at the top, the BIST select registers. repair_design
    # leaves a net held by case analysis alone, and these drive thousands of
    # pins across the strip. Sign-off holds them in each mode.
    if {$free_mode_controls} {
        unset_case_analysis [get_ports {test_mode test_se}]
        set bist_select [get_pins -quiet u_bist.u_collar_*.march_select_reg/Q]
        if {[llength $bist_select] > 0} {
            unset_case_analysis $bist_select
        }
    }

    source $::env(PLATFORM_DIR)/setRC.tcl
    # A level may set its own estimates at a corner (the partition's rc.tcl).
    if {[info exists ::env(RC_TCL)] && $::env(RC_TCL) ne ""} {
        source $::env(RC_TCL)
    }
    set_dont_use [get_lib_cells [lmap name $::dont_use_cells {string cat */ $name}]]
}

# Area, slack and electrical checks at the end of a stage
proc report_stage {stage} {
    set path $::report_dir/$stage.rpt
    tee -file $path {report_design_area}
    tee -append -file $path {report_worst_slack -max}
    tee -append -file $path {report_tns -max}
    tee -append -file $path {report_worst_slack -min}
    tee -append -file $path {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -append -file $path {report_checks -path_delay max -scenes slow -group_path_count 10 -format end}
    tee -append -file $path {report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 3}
    tee -append -file $path {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
}

# Port names that match a pattern, in bus order. The names are sorted, not
# the port objects, whose order is that of their handles and put the bits
# of every bus at random places along the edge (up to R25).
proc port_bits {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
