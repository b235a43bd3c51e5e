name,figure,value
fbc,bench_busy_end_ns,4029.39
fbc,bench_busy_start_ns,150.297
fbc,bench_cycles,7685
fbc,bench_idle_end_ns,6069.56
fbc,bench_idle_start_ns,4385.56
fbc,bench_pixels_per_cycle,1
fbc,cell_area_um2,7147.63
fbc,core_area_um2,20666.2
fbc,die_area_um2,21959.2
fbc,excepted_endpoints,3486
fbc,exceptions,12
fbc,hold_slack_ns,0.006763
fbc,max_delays_ns,15.8417
fbc,period_ns,0.8417
fbc,power_mw,74.6733
fbc,setup_slack_ns,0.024787
fbc,synth_cells,43751
fbc,timed_endpoints,38205
fbc,wire_length_um,282393
