# Functional constraints with scan_en left free, so that the flow repairs
# hold on the shift paths too. Sign-off holds it by mode.
set ::scan_free 1
source [file join $::env(TSI_ROOT) constraints tsi_func.sdc]

# test controls
# scan_mode only selects the reset bypass and is held low, as in the
# functional mode.
set_case_analysis 0 [get_ports scan_mode]

# scan_en stays free so that the flow repairs hold on the shift paths. It
# changes only between shift and capture cycles, which the tester runs at
# the 40 ns shift period with the shift budget of 16 ns, so its paths get
# three core periods (38.58 ns) from the clock edge. The bound also replaces
# the crossing bound on its paths to mclk flops. This holds only for the
# flow's single set of clocks. Sign-off holds scan_en constant in both modes.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 16.0 $scan_enable
set_input_delay {*}$core -min 0.0 $scan_enable
set_max_delay 38.58 -from $scan_enable
