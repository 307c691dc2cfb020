# ============================================================================
# mullion_dec.func.sdc
# Decoder partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 12.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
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

# Scan mode and shift enable are held low in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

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

# Every port is given 5.0 ns outside the partition. That is the top's share of
# the longest path across the channel: a capture flop in the SRAM wrapper to
# the partition's input register (about 2.5 ns), and the partition's address
# register through the collar mux and chip-select gate to the SRAM pin (about
# 2.4 ns), each with reserve.
set external 5.0

# descriptor and half release
set_input_delay  {*}$core_clock -max $external [get_ports block_* -filter "direction == input"]
set_input_delay  {*}$core_clock -min 0.0       [get_ports block_* -filter "direction == input"]
set_output_delay {*}$core_clock -max $external [get_ports block_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0.0       [get_ports block_* -filter "direction == output"]

# segment SRAM port 1
set_output_delay {*}$core_clock -max $external [get_ports {segmem_rd_en segmem_rd_addr[*]}]
set_output_delay {*}$core_clock -min 0.0       [get_ports {segmem_rd_en segmem_rd_addr[*]}]
set_input_delay  {*}$core_clock -max $external [get_ports segmem_rd_data[*]]
set_input_delay  {*}$core_clock -min 0.0       [get_ports segmem_rd_data[*]]

# coefficient SRAM port 0
set_output_delay {*}$core_clock -max $external [get_ports coefmem_wr_*]
set_output_delay {*}$core_clock -min 0.0       [get_ports coefmem_wr_*]

# coefficient SRAM port 1
set_output_delay {*}$core_clock -max $external [get_ports {coefmem_rd_en coefmem_rd_addr[*]}]
set_output_delay {*}$core_clock -min 0.0       [get_ports {coefmem_rd_en coefmem_rd_addr[*]}]
set_input_delay  {*}$core_clock -max $external [get_ports coefmem_rd_data[*]]
set_input_delay  {*}$core_clock -min 0.0       [get_ports coefmem_rd_data[*]]

# samples to the merger
set_output_delay {*}$core_clock -max $external [get_ports {out_valid out_data[*] out_tag[*]}]
set_output_delay {*}$core_clock -min 0.0       [get_ports {out_valid out_data[*] out_tag[*]}]
set_input_delay  {*}$core_clock -max $external [get_ports out_ready]
set_input_delay  {*}$core_clock -min 0.0       [get_ports out_ready]

# scan chains, which carry no data in this mode
set_input_delay  {*}$core_clock -max $external [get_ports scan_in[*]]
set_input_delay  {*}$core_clock -min 0.0       [get_ports scan_in[*]]
set_output_delay {*}$core_clock -max $external [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0.0       [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# The port takes the top's synchronized reset, which is released on clk_core
# and timed from the synchronizer in the flat run. Here it is bounded as an
# asynchronous input to 7.0 ns, leaving the top 5.0 ns of the period as at
# every other port, and has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
