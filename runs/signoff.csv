name,figure,value
tsi,bench_channels_per_frame,4096
tsi,bench_strobe_latency_cycles,6
tsi,bench_sustained_end_ns,769793
tsi,bench_sustained_start_ns,369076
tsi,cell_area_um2,746046
tsi,core_area_um2,4.43645e+06
tsi,die_area_um2,4.48288e+06
tsi,excepted_endpoints,5115
tsi,exceptions,17
tsi,hold_slack_ns,-3.17482
tsi,max_delays_ns,52.86
tsi,period_ns,12.86
tsi,power_mw,148.218
tsi,setup_slack_ns,-43.1606
tsi,synth_cells,57980
tsi,timed_endpoints,69268
tsi,wire_length_um,5.40088e+06
tsi_eco,bench_channels_per_frame,4096
tsi_eco,bench_strobe_latency_cycles,6
tsi_eco,bench_sustained_end_ns,769793
tsi_eco,bench_sustained_start_ns,369076
tsi_eco,cell_area_um2,746312
tsi_eco,core_area_um2,4.43645e+06
tsi_eco,die_area_um2,4.48288e+06
tsi_eco,excepted_endpoints,5115
tsi_eco,exceptions,17
tsi_eco,hold_slack_ns,-3.11318
tsi_eco,max_delays_ns,52.86
tsi_eco,period_ns,12.86
tsi_eco,power_mw,148.345
tsi_eco,setup_slack_ns,-43.1309
tsi_eco,synth_cells,57980
tsi_eco,timed_endpoints,69268
tsi_eco,wire_length_um,5.41343e+06
