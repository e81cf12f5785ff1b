# Functional constraints with scan_en and scan_mode left free, so that the
# flow repairs hold on the shift paths too. Sign-off holds them by mode.
set ::scan_free 1
source [file join $::env(TSI_ROOT) constraints tsi_func.sdc]

# test controls
# Free here only, they get the lane budget so that the scan enable tree is
# built and timed.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 5.1 $test_controls
set_input_delay {*}$core -min 0.0 $test_controls
