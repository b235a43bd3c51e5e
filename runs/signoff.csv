name,figure,value
fbc,bench_busy_end_ns,4029.39
fbc,bench_busy_start_ns,150.297
fbc,bench_cycles,7685
fbc,bench_idle_end_ns,6069.56
fbc,bench_idle_start_ns,4385.56
fbc,bench_pixels_per_cycle,1
fbc,cell_area_um2,7334.63
fbc,core_area_um2,20666.2
fbc,die_area_um2,21959.2
fbc,excepted_endpoints,3525
fbc,exceptions,12
fbc,hold_slack_ns,0.004795
fbc,max_delays_ns,15.8417
fbc,period_ns,0.8417
fbc,power_mw,74.7887
fbc,setup_slack_ns,0.062909
fbc,synth_cells,43651
fbc,timed_endpoints,38399
fbc,wire_length_um,289785
fbc-1g25,bench_busy_end_ns,3835.6
fbc-1g25,bench_busy_start_ns,150
fbc-1g25,bench_cycles,7711
fbc-1g25,bench_idle_end_ns,5778.8
fbc-1g25,bench_idle_start_ns,4178.8
fbc-1g25,bench_pixels_per_cycle,1
fbc-1g25,cell_area_um2,7334.63
fbc-1g25,core_area_um2,20666.2
fbc-1g25,die_area_um2,21959.2
fbc-1g25,excepted_endpoints,3525
fbc-1g25,exceptions,12
fbc-1g25,hold_slack_ns,0.004795
fbc-1g25,max_delays_ns,15.8
fbc-1g25,period_ns,0.8
fbc-1g25,power_mw,78.6999
fbc-1g25,setup_slack_ns,0.021209
fbc-1g25,synth_cells,43651
fbc-1g25,timed_endpoints,38399
fbc-1g25,wire_length_um,289785
fbc-1g25-eco2,bench_busy_end_ns,3835.6
fbc-1g25-eco2,bench_busy_start_ns,150
fbc-1g25-eco2,bench_cycles,7711
fbc-1g25-eco2,bench_idle_end_ns,5778.8
fbc-1g25-eco2,bench_idle_start_ns,4178.8
fbc-1g25-eco2,bench_pixels_per_cycle,1
fbc-1g25-eco2,cell_area_um2,7334.63
fbc-1g25-eco2,core_area_um2,20666.2
fbc-1g25-eco2,die_area_um2,21959.2
fbc-1g25-eco2,excepted_endpoints,3536
fbc-1g25-eco2,exceptions,12
fbc-1g25-eco2,hold_slack_ns,0.00553
fbc-1g25-eco2,max_delays_ns,15.8
fbc-1g25-eco2,period_ns,0.8
fbc-1g25-eco2,power_mw,78.7003
fbc-1g25-eco2,setup_slack_ns,0.021209
fbc-1g25-eco2,synth_cells,43455
fbc-1g25-eco2,timed_endpoints,38403
fbc-1g25-eco2,wire_length_um,290315
fbc-compact,bench_busy_end_ns,4029.39
fbc-compact,bench_busy_start_ns,150.297
fbc-compact,bench_cycles,7685
fbc-compact,bench_idle_end_ns,6069.56
fbc-compact,bench_idle_start_ns,4385.56
fbc-compact,bench_pixels_per_cycle,1
fbc-compact,cell_area_um2,7375.29
fbc-compact,core_area_um2,17831.9
fbc-compact,die_area_um2,19035.6
fbc-compact,excepted_endpoints,2879
fbc-compact,exceptions,13
fbc-compact,hold_slack_ns,0.009825
fbc-compact,max_delays_ns,17.723
fbc-compact,period_ns,0.8417
fbc-compact,power_mw,74.9139
fbc-compact,setup_slack_ns,0.029866
fbc-compact,synth_cells,43873
fbc-compact,timed_endpoints,38408
fbc-compact,wire_length_um,340561
fbc-eco1,bench_busy_end_ns,4029.39
fbc-eco1,bench_busy_start_ns,150.297
fbc-eco1,bench_cycles,7685
fbc-eco1,bench_idle_end_ns,6069.56
fbc-eco1,bench_idle_start_ns,4385.56
fbc-eco1,bench_pixels_per_cycle,1
fbc-eco1,cell_area_um2,7163.14
fbc-eco1,core_area_um2,20666.2
fbc-eco1,die_area_um2,21959.2
fbc-eco1,excepted_endpoints,3500
fbc-eco1,exceptions,12
fbc-eco1,hold_slack_ns,0.006764
fbc-eco1,max_delays_ns,15.8417
fbc-eco1,period_ns,0.8417
fbc-eco1,power_mw,74.7194
fbc-eco1,setup_slack_ns,0.024793
fbc-eco1,synth_cells,43166
fbc-eco1,timed_endpoints,38305
fbc-eco1,wire_length_um,283649
fbc-eco2,bench_busy_end_ns,4029.39
fbc-eco2,bench_busy_start_ns,150.297
fbc-eco2,bench_cycles,7685
fbc-eco2,bench_idle_end_ns,6069.56
fbc-eco2,bench_idle_start_ns,4385.56
fbc-eco2,bench_pixels_per_cycle,1
fbc-eco2,cell_area_um2,7334.63
fbc-eco2,core_area_um2,20666.2
fbc-eco2,die_area_um2,21959.2
fbc-eco2,excepted_endpoints,3536
fbc-eco2,exceptions,12
fbc-eco2,hold_slack_ns,0.00553
fbc-eco2,max_delays_ns,15.8417
fbc-eco2,period_ns,0.8417
fbc-eco2,power_mw,74.7891
fbc-eco2,setup_slack_ns,0.062909
fbc-eco2,synth_cells,43455
fbc-eco2,timed_endpoints,38403
fbc-eco2,wire_length_um,290315
