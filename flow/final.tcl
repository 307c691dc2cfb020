# ============================================================================
# final.tcl
# Fill, extraction, final database, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
# The top's last stage is its port repairs (FINAL_INPUT), the partition's
# the abutment stage.
set final_input 5_5_abutment
if {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne ""} {
    set final_input $::env(FINAL_INPUT)
}
load_design $level_dir/$final_input.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells carry only the rails and the wells, so they go in after the
# routing without touching a wire.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose -report_file_name $report_dir/6_final_check.rpt
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The platform's extraction rules give the nominal corner, which is the
# hand-off SPEF. Sign-off extracts its own at each corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef

report_stage 6_final
tee -file $report_dir/6_final_skew.rpt {report_clock_skew}
tee -append -file $report_dir/6_final_skew.rpt {report_clock_latency}
