name,figure,value
pdsc,bench_input_stall_cycles,0
pdsc,bench_pixel_duty_pct,97.86
pdsc,cell_area_um2,16623.3
pdsc,core_area_um2,47632.9
pdsc,die_area_um2,49576.1
pdsc,excepted_endpoints,542
pdsc,exceptions,16
pdsc,hold_slack_ns,0.011085
pdsc,max_delays_ns,11
pdsc,period_ns,1
pdsc,power_mw,85.9482
pdsc,setup_slack_ns,0.018567
pdsc,synth_cells,90512
pdsc,timed_endpoints,87945
pdsc,wire_length_um,726340
