name,figure,value
dhf,bench_gap_tile_cycles,191
dhf,bench_lanes,7
dhf,bench_tile_cycles,191
dhf,cell_area_um2,18992.3
dhf,core_area_um2,68219.2
dhf,die_area_um2,70818.3
dhf,excepted_endpoints,156
dhf,exceptions,14
dhf,hold_slack_ns,0.006952
dhf,max_delays_ns,0.678
dhf,period_ns,0.678
dhf,power_mw,152.218
dhf,setup_slack_ns,0.019407
dhf,synth_cells,97848
dhf,tile_lane_cycles,1337
dhf,timed_endpoints,109694
dhf,wire_length_um,1.06711e+06
