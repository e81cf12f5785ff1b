set sram sky130_sram_2kbyte_1rw1r_32x512_8

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name mclk -period 40.0 [get_ports mclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Shift holds scan_en and scan_mode high, which selects the scan inputs of
# every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has only a typical view, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]

# slew
# The run-time SRAM Liberty copy drops the 0.04 ns limit on address and mask
# pins, which no cell meets. This limit takes its place, for the whole
# design because set_max_transition takes no pins.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival mclk]

# scan chains
# Chains 0 to 6 are clocked by clk and chain 7 by mclk.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 16.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$management -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$management -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$management -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$management -min 0.0 [get_ports {scan_out[7]}]

# functional ports
# Quiet during shift, they keep a bound of 40% of the shift period on their
# own clock so that every endpoint stays constrained.
set core_in [get_ports {ig* eg*_strobe eg*_ts* eg*_mfp* fr_frame fr_mframe}]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports {eg*_data* eg*_valid}]
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set management_in [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$management -max 16.0 $management_in
set_input_delay {*}$management -min 0.0 $management_in
set management_out [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_output_delay {*}$management -max 16.0 $management_out
set_output_delay {*}$management -min 0.0 $management_out

# clock domain crossing
# No chain crosses between clk and mclk, and the functional crossings are
# four-phase handshakes with held data. They keep the functional bound of
# one core period, as the layout is shared with that mode.
set_max_delay 12.86 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mclk]
set_max_delay 12.86 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks clk]

# asynchronous resets
# In shift, scan_mode passes rst_n and mrst_n straight to the flops, and
# the tester holds them inactive. Each gets a zero delay on its own domain's
# clock so that every input is constrained, and the bound of one core
# period keeps the functional reset tree. A path from a reset to an output
# gets the shift period instead, since one core period would leave less than
# nothing after the 16 ns output budget (mrst_n to cfg_in_ready).
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$management 0.0 [get_ports mrst_n]
set_max_delay 12.86 -ignore_clock_latency -from [get_ports {rst_n mrst_n}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n mrst_n}] -to [all_outputs]
# The resets have no clock, so hold from the pins is void.
set_false_path -hold -from [get_ports {rst_n mrst_n}]
