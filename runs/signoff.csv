name,figure,value
pdsc,bench_input_stall_cycles,0
pdsc,bench_pixel_duty_pct,97.7
pdsc,cell_area_um2,15815.5
pdsc,core_area_um2,47632.9
pdsc,die_area_um2,49576.1
pdsc,excepted_endpoints,330
pdsc,exceptions,14
pdsc,hold_slack_ns,-0.13179
pdsc,max_delays_ns,1
pdsc,period_ns,1
pdsc,power_mw,84.0927
pdsc,setup_slack_ns,-0.106158
pdsc,synth_cells,87602
pdsc,timed_endpoints,84808
pdsc,wire_length_um,709776
