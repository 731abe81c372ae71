name,figure,value
dhf,bench_gap_tile_cycles,191
dhf,bench_lanes,7
dhf,bench_tile_cycles,191
dhf,cell_area_um2,19033
dhf,core_area_um2,68052.4
dhf,die_area_um2,70665.9
dhf,excepted_endpoints,155
dhf,exceptions,14
dhf,hold_slack_ns,-0.051588
dhf,max_delays_ns,0.678
dhf,period_ns,0.678
dhf,power_mw,151.47
dhf,setup_slack_ns,0.017984
dhf,synth_cells,97175
dhf,tile_lane_cycles,1337
dhf,timed_endpoints,109692
dhf,wire_length_um,1.02081e+06
