# tsi: 4,096-channel DS0 time-slot interchange, base revision
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# static IR drop at the corner of the targets, ss 1.60 V 100 C (3%, 48 mV)
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# core clock, from the SONET reference
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.4]

# management clock, asynchronous to clk
[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift, both domains at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# configuration stream on mclk, 45% of 20 ns
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ingress lanes from the framers, 40% of the core period
[[timing.port]]
name = "ig*"
modes = ["func"]
input_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# egress strobes in and bytes out, mappers
[[timing.port]]
name = "eg*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# frame and multiframe markers
[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# sustained workload: every output channel served in each 125 us frame
[[goal]]
figure = "bench_channels_per_frame"
min = 4096

# strobe to byte on the lane without contention, mappers' schedule
[[goal]]
figure = "bench_strobe_latency_cycles"
max = 6

# outline at the 46% starting utilization with the twelve macros of the signaling mend
# (3.683 mm2 with halos) and the mended netlist's 0.790 mm2 of cells after scan replacement
# (core 5.401 mm2), with about 2% for row and site snapping, as 4.53 mm2 was for release 1.0
[[goal]]
figure = "die_area_um2"
max = 5510000
