name,figure,value
tsi,bench_channels_per_frame,4096
tsi,bench_strobe_latency_cycles,6
tsi,bench_sustained_end_ns,718353
tsi,bench_sustained_start_ns,317636
tsi,cell_area_um2,846016
tsi,core_area_um2,4.57679e+06
tsi,die_area_um2,4.62391e+06
tsi,excepted_endpoints,4145
tsi,exceptions,17
tsi,hold_slack_ns,-0.152778
tsi,max_delays_ns,52.86
tsi,period_ns,12.86
tsi,power_mw,147.292
tsi,setup_slack_ns,-3.09497
tsi,synth_cells,70579
tsi,timed_endpoints,67854
tsi,wire_length_um,6.32638e+06
