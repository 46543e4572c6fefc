name,figure,value
rosella,bench_bank_accesses_per_cycle,4.038
rosella,bench_decode_mbps,205.89
rosella,bench_line_mbps,68.21
rosella,cell_area_um2,2.75337e+06
rosella,core_area_um2,7.0473e+06
rosella,die_area_um2,7.1663e+06
rosella,excepted_endpoints,294
rosella,exceptions,21
rosella,hold_slack_ns,0.031656
rosella,max_delays_ns,74.708
rosella,period_ns,9.708
rosella,power_mw,171.864
rosella,setup_slack_ns,-0.006672
rosella,synth_cells,130391
rosella,timed_endpoints,186052
rosella,wire_length_um,9.66908e+06
