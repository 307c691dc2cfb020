# ============================================================================
# mullion_dec.shift.sdc
# Decoder partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 50.0 [get_ports clk_core]

set_clock_uncertainty -setup 1.50 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The tester holds scan mode and shift enable high for the whole load.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_se]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is given 20.0 ns outside the partition in shift, the scan pins'
# budget at the top. Functional ports toggle during a load too, and hold on
# them is exposed under the long tree.
set external 20.0
set inputs  [get_ports {block_* segmem_* coefmem_* out_* scan_in[*]} -filter "direction == input"]
set outputs [all_outputs]

set_input_delay  {*}$core_clock -max $external $inputs
set_input_delay  {*}$core_clock -min 0.0       $inputs
set_output_delay {*}$core_clock -max $external $outputs
set_output_delay {*}$core_clock -min 0.0       $outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# The reset changes only between loads, and keeps its functional bound as an
# asynchronous input with no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
