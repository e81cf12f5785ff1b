set sram sky130_sram_2kbyte_1rw1r_32x512_8

# clocks
create_clock -name clk -period 12.86 [get_ports clk]
create_clock -name mclk -period 20.0 [get_ports mclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Held low in functional operation. The flow reads this file with
# scan_free set to 1, so that timing repair also sees the shift paths.
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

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

# ingress lanes
set ingress [get_ports {ig*}]
set_input_delay {*}$core -max 5.1 $ingress
set_input_delay {*}$core -min 0.0 $ingress

# egress lanes
set strobes [get_ports {eg*_strobe eg*_ts* eg*_mfp*}]
set_input_delay {*}$core -max 5.1 $strobes
set_input_delay {*}$core -min 0.0 $strobes
set bytes [get_ports {eg*_data* eg*_valid}]
set_output_delay {*}$core -max 5.1 $bytes
set_output_delay {*}$core -min 0.0 $bytes

# frame markers
set markers [get_ports {fr_frame fr_mframe}]
set_input_delay {*}$core -max 5.1 $markers
set_input_delay {*}$core -min 0.0 $markers

# configuration stream
set configuration_in [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$management -max 9.0 $configuration_in
set_input_delay {*}$management -min 0.0 $configuration_in
set configuration_out [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_output_delay {*}$management -max 9.0 $configuration_out
set_output_delay {*}$management -min 0.0 $configuration_out

# scan ports
# Chains 0 to 6 are clocked by clk and chain 7 by mclk. The ports are
# quiet in functional operation and get 40% of their clock's period.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5.1 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 5.1 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$management -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$management -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$management -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$management -min 0.0 [get_ports {scan_out[7]}]

# clock domain crossing
# Every path between clk and mclk is a four-phase handshake with held data,
# and the receiver reads the data two of its own edges after the request's
# first synchronizer stage. A bound of one core period (the shorter of the
# two) keeps the data ahead of the synchronized request in both directions.
set_max_delay 12.86 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mclk]
set_max_delay 12.86 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and mrst_n assert asynchronously and are released through the reset
# synchronizers. Each gets a zero delay on its own domain's clock only so
# that every input is constrained. The bound of one core period keeps the
# assertion within a cycle of the synchronizer outputs.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$management 0.0 [get_ports mrst_n]
set_max_delay 12.86 -ignore_clock_latency -from [get_ports {rst_n mrst_n}]
# Release is timed at the synchronizer outputs, so hold from the pins is void.
set_false_path -hold -from [get_ports {rst_n mrst_n}]
