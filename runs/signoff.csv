name,figure,value
color_corrector,bench_latency_cycles,39
color_corrector,bench_pixels_per_cycle,2
color_corrector,cell_area_um2,17680
color_corrector,core_area_um2,75143.8
color_corrector,die_area_um2,76357
color_corrector,excepted_endpoints,19388
color_corrector,exceptions,16
color_corrector,hold_slack_ns,0.012466
color_corrector,latency_spread_cycles,0
color_corrector,max_delays_ns,0.941
color_corrector,period_ns,0.941
color_corrector,power_mw,100.716
color_corrector,setup_slack_ns,0.033881
color_corrector,synth_cells,104738
color_corrector,throughput_gpixels_per_s,2.1254
color_corrector,timed_endpoints,82232
color_corrector,wire_length_um,952407
color_corrector_eco1,bench_latency_cycles,39
color_corrector_eco1,bench_pixels_per_cycle,2
color_corrector_eco1,cell_area_um2,17771.5
color_corrector_eco1,core_area_um2,75143.8
color_corrector_eco1,die_area_um2,76357
color_corrector_eco1,excepted_endpoints,19376
color_corrector_eco1,exceptions,16
color_corrector_eco1,hold_slack_ns,0.010352
color_corrector_eco1,latency_spread_cycles,0
color_corrector_eco1,max_delays_ns,0.941
color_corrector_eco1,period_ns,0.941
color_corrector_eco1,power_mw,101.093
color_corrector_eco1,setup_slack_ns,0.03939
color_corrector_eco1,synth_cells,104249
color_corrector_eco1,throughput_gpixels_per_s,2.1254
color_corrector_eco1,timed_endpoints,82180
color_corrector_eco1,wire_length_um,952221
color_corrector_seg16,bench_latency_cycles,39
color_corrector_seg16,bench_pixels_per_cycle,2
color_corrector_seg16,cell_area_um2,22312.8
color_corrector_seg16,core_area_um2,85078.8
color_corrector_seg16,die_area_um2,86369.6
color_corrector_seg16,excepted_endpoints,32060
color_corrector_seg16,exceptions,16
color_corrector_seg16,hold_slack_ns,0.011461
color_corrector_seg16,latency_spread_cycles,0
color_corrector_seg16,max_delays_ns,0.941
color_corrector_seg16,period_ns,0.941
color_corrector_seg16,power_mw,98.2822
color_corrector_seg16,setup_slack_ns,0.034249
color_corrector_seg16,synth_cells,127365
color_corrector_seg16,throughput_gpixels_per_s,2.1254
color_corrector_seg16,timed_endpoints,108008
color_corrector_seg16,wire_length_um,1.25923e+06
color_corrector_seg16_eco1,bench_latency_cycles,39
color_corrector_seg16_eco1,bench_pixels_per_cycle,2
color_corrector_seg16_eco1,cell_area_um2,22313.7
color_corrector_seg16_eco1,core_area_um2,85078.8
color_corrector_seg16_eco1,die_area_um2,86369.6
color_corrector_seg16_eco1,excepted_endpoints,32048
color_corrector_seg16_eco1,exceptions,16
color_corrector_seg16_eco1,hold_slack_ns,0.012826
color_corrector_seg16_eco1,latency_spread_cycles,0
color_corrector_seg16_eco1,max_delays_ns,0.941
color_corrector_seg16_eco1,period_ns,0.941
color_corrector_seg16_eco1,power_mw,98.5031
color_corrector_seg16_eco1,setup_slack_ns,0.037641
color_corrector_seg16_eco1,synth_cells,127613
color_corrector_seg16_eco1,throughput_gpixels_per_s,2.1254
color_corrector_seg16_eco1,timed_endpoints,107956
color_corrector_seg16_eco1,wire_length_um,1.24873e+06
