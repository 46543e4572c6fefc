name,figure,value
rosella,bench_bank_accesses_per_cycle,3.782
rosella,bench_decode_mbps,206
rosella,bench_line_mbps,67.41
rosella,cell_area_um2,2.33818e+06
rosella,core_area_um2,7.0473e+06
rosella,die_area_um2,7.1663e+06
rosella,excepted_endpoints,294
rosella,exceptions,21
rosella,hold_slack_ns,0.034922
rosella,max_delays_ns,74.708
rosella,period_ns,9.708
rosella,power_mw,163.29
rosella,setup_slack_ns,0.198924
rosella,synth_cells,112902
rosella,timed_endpoints,157390
rosella,wire_length_um,8.4154e+06
