name,figure,value
color_corrector,bench_latency_cycles,39
color_corrector,bench_pixels_per_cycle,2
color_corrector,cell_area_um2,17166.5
color_corrector,core_area_um2,75143.8
color_corrector,die_area_um2,76357
color_corrector,excepted_endpoints,19376
color_corrector,exceptions,16
color_corrector,hold_slack_ns,0.007794
color_corrector,latency_spread_cycles,0
color_corrector,max_delays_ns,0.941
color_corrector,period_ns,0.941
color_corrector,power_mw,100.794
color_corrector,setup_slack_ns,0.043561
color_corrector,synth_cells,107201
color_corrector,throughput_gpixels_per_s,2.1254
color_corrector,timed_endpoints,82180
color_corrector,wire_length_um,962169
color_corrector_seg16,bench_latency_cycles,39
color_corrector_seg16,bench_pixels_per_cycle,2
color_corrector_seg16,cell_area_um2,22404.6
color_corrector_seg16,core_area_um2,85078.8
color_corrector_seg16,die_area_um2,86369.6
color_corrector_seg16,excepted_endpoints,32048
color_corrector_seg16,exceptions,16
color_corrector_seg16,hold_slack_ns,0.01442
color_corrector_seg16,latency_spread_cycles,0
color_corrector_seg16,max_delays_ns,0.941
color_corrector_seg16,period_ns,0.941
color_corrector_seg16,power_mw,98.9965
color_corrector_seg16,setup_slack_ns,0.038397
color_corrector_seg16,synth_cells,128574
color_corrector_seg16,throughput_gpixels_per_s,2.1254
color_corrector_seg16,timed_endpoints,107956
color_corrector_seg16,wire_length_um,1.265e+06
