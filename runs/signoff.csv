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
