# ============================================================================
# mullion_t1.bist.sdc
# Decoder array constraints, memory BIST mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 12.0 [get_ports clk_core]
create_clock -name clk_reg  -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_reg}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays take twice the derate.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan mode and shift enable are held low while the BIST runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# BIST muxes
# Each collar switches its SRAM's inputs with the march select register that
# it holds. Those registers are held at 1, so that every SRAM pin is timed
# from the march chain at the core clock.
set march_select [get_pins u_bist.u_collar_*.march_select_reg/Q]
if {[llength $march_select] != 8} {
    error "expected the march select registers of eight collars, found [llength $march_select]"
}
set_case_analysis 1 $march_select

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------

# The SRAM view limits its address and mask pins to 0.04 ns, which no driver
# meets at ss_100C_1v60. The design is held to the 0.5 ns that the same view
# gives its other inputs, and the SRAM pins with it.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk_core]
set register_clock [at_mean_arrival clk_reg]

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------

# segment input
set_input_delay  {*}$core_clock -max 4.8 [get_ports {seg_valid seg_data[*] seg_last}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {seg_valid seg_data[*] seg_last}]
set_output_delay {*}$core_clock -max 4.8 [get_ports seg_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports seg_ready]

# coefficient output
set_output_delay {*}$core_clock -max 5.4 [get_ports {coef_valid coef_data[*] coef_tag[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {coef_valid coef_data[*] coef_tag[*]}]
set_input_delay  {*}$core_clock -max 5.4 [get_ports coef_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports coef_ready]

# ----------------------------------------------------------------------------
# clk_reg ports
# ----------------------------------------------------------------------------

# register port
set_input_delay  {*}$register_clock -max 22.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$register_clock -min 0.0  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max 22.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0.0  [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------

# The scan pins carry no data outside shift. They are bounded on the clock
# of the chain's first and last flops, with 1 ns outside the strip, since
# the chains of the east partitions run from the west pins across the whole
# strip. Chain 8 starts on clk_reg flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]

set_input_delay  {*}$core_clock     -max 1.0 $core_scan_in
set_input_delay  {*}$core_clock     -min 0.0 $core_scan_in
set_input_delay  {*}$register_clock -max 1.0 [get_ports scan_in[8]]
set_input_delay  {*}$register_clock -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$core_clock     -max 1.0 [get_ports scan_out[*]]
set_output_delay {*}$core_clock     -min 0.0 [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing ends in a two-stage synchronizer
# or in a register that a synchronized level qualifies, so each path is
# bounded to one core period and has no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only their synchronizers
# outside test mode. Assertion is bounded to one core period and has no hold
# check.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
