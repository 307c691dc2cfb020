# ============================================================================
# pdn.tcl
# Decoder partition power grid, met1 rails and met4 straps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The met4 straps are the partition's supply pins. The top crosses them
# with its met5 straps, so they run the full height of the die.
# A pair every 27.6 um (30 met4 tracks) keeps the rail drop within the
# partition's share of the IR budget and costs about a sixth of met4.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -spacing 3.92 -pitch 27.60 -offset 6.90 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $level_dir/2_pdn.odb
