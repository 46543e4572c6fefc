name,figure,value
rosella,bench_bank_accesses_per_cycle,3.819
rosella,bench_decode_mbps,205.34
rosella,bench_line_mbps,67.41
rosella,cell_area_um2,2.41876e+06
rosella,core_area_um2,7.0473e+06
rosella,die_area_um2,7.1663e+06
rosella,excepted_endpoints,294
rosella,exceptions,21
rosella,hold_slack_ns,0.047336
rosella,max_delays_ns,74.708
rosella,period_ns,9.708
rosella,power_mw,166.759
rosella,setup_slack_ns,0.096345
rosella,synth_cells,115618
rosella,timed_endpoints,159953
rosella,wire_length_um,8.89987e+06
