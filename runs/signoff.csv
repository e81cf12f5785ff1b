name,figure,value
tsi,bench_channels_per_frame,4096
tsi,bench_strobe_latency_cycles,6
tsi,bench_sustained_end_ns,769857
tsi,bench_sustained_start_ns,369140
tsi,cell_area_um2,742486
tsi,core_area_um2,4.45428e+06
tsi,die_area_um2,4.50088e+06
tsi,excepted_endpoints,5117
tsi,exceptions,17
tsi,hold_slack_ns,-0.889481
tsi,max_delays_ns,52.86
tsi,period_ns,12.86
tsi,power_mw,145.735
tsi,setup_slack_ns,-5.37239
tsi,synth_cells,57839
tsi,timed_endpoints,69274
tsi,wire_length_um,5.17289e+06
tsi_eco,bench_channels_per_frame,4096
tsi_eco,bench_strobe_latency_cycles,6
tsi_eco,bench_sustained_end_ns,769857
tsi_eco,bench_sustained_start_ns,369140
tsi_eco,cell_area_um2,743726
tsi_eco,core_area_um2,4.45428e+06
tsi_eco,die_area_um2,4.50088e+06
tsi_eco,excepted_endpoints,5117
tsi_eco,exceptions,17
tsi_eco,hold_slack_ns,-0.929207
tsi_eco,max_delays_ns,52.86
tsi_eco,period_ns,12.86
tsi_eco,power_mw,146.607
tsi_eco,setup_slack_ns,-5.51445
tsi_eco,synth_cells,57839
tsi_eco,timed_endpoints,69274
tsi_eco,wire_length_um,5.26602e+06
