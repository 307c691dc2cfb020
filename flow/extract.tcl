# ============================================================================
# extract.tcl
# Slow and fast parasitics of a routed database
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/$::env(STAGE).odb

# The technology LEF gives the cuts no resistance. These are the kit's
# figures for one cut, in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The slow corner takes the kit's maximum interconnect, the fast one its
# minimum, as the sign-off does. The platform's nominal rules read the
# partition's slow paths about 0.3 ns better than the maximum ones.
# Extraction drops the detailed router's patches from the database in
# memory, so it runs in a session that writes no database.
set rules_dir $::env(RCX_RULES_DIR)
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $level_dir/$::env(STAGE)_$corner.spef
}

read_spef -corner slow $level_dir/$::env(STAGE)_slow.spef
read_spef -corner fast $level_dir/$::env(STAGE)_fast.spef
report_stage $::env(STAGE)_extracted
