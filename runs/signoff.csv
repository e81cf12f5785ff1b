name,figure,value
tsi,bench_channels_per_frame,4096
tsi,bench_strobe_latency_cycles,6
tsi,bench_sustained_end_ns,718417
tsi,bench_sustained_start_ns,317700
tsi,cell_area_um2,1.00186e+06
tsi,core_area_um2,5.45393e+06
tsi,die_area_um2,5.50527e+06
tsi,excepted_endpoints,6761
tsi,exceptions,17
tsi,hold_slack_ns,0.014563
tsi,max_delays_ns,52.86
tsi,period_ns,12.86
tsi,power_mw,158.927
tsi,setup_slack_ns,-1.32231
tsi,synth_cells,74483
tsi,timed_endpoints,91297
tsi,wire_length_um,5.39665e+06
tsi_eco,bench_channels_per_frame,4096
tsi_eco,bench_strobe_latency_cycles,6
tsi_eco,bench_sustained_end_ns,718417
tsi_eco,bench_sustained_start_ns,317700
tsi_eco,cell_area_um2,1.00293e+06
tsi_eco,core_area_um2,5.45393e+06
tsi_eco,die_area_um2,5.50527e+06
tsi_eco,excepted_endpoints,6761
tsi_eco,exceptions,17
tsi_eco,hold_slack_ns,0.042029
tsi_eco,max_delays_ns,52.86
tsi_eco,period_ns,12.86
tsi_eco,power_mw,159.353
tsi_eco,setup_slack_ns,-1.32232
tsi_eco,synth_cells,74483
tsi_eco,timed_endpoints,91297
tsi_eco,wire_length_um,5.43187e+06
