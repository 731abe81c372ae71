name,figure,value
dhf,bench_gap_tile_cycles,191
dhf,bench_lanes,7
dhf,bench_tile_cycles,191
dhf,cell_area_um2,18964.9
dhf,core_area_um2,68219.2
dhf,die_area_um2,70818.3
dhf,excepted_endpoints,156
dhf,exceptions,14
dhf,hold_slack_ns,0.009192
dhf,max_delays_ns,0.678
dhf,period_ns,0.678
dhf,power_mw,152.398
dhf,setup_slack_ns,0.014829
dhf,synth_cells,97848
dhf,tile_lane_cycles,1337
dhf,timed_endpoints,109694
dhf,wire_length_um,1.07401e+06
dhf_1g55,bench_gap_tile_cycles,191
dhf_1g55,bench_lanes,7
dhf_1g55,bench_tile_cycles,191
dhf_1g55,cell_area_um2,19062.2
dhf_1g55,core_area_um2,68219.2
dhf_1g55,die_area_um2,70818.3
dhf_1g55,excepted_endpoints,156
dhf_1g55,exceptions,14
dhf_1g55,hold_slack_ns,0.005042
dhf_1g55,max_delays_ns,0.645
dhf_1g55,period_ns,0.645
dhf_1g55,power_mw,157.464
dhf_1g55,setup_slack_ns,0.006289
dhf_1g55,synth_cells,97669
dhf_1g55,tile_lane_cycles,1337
dhf_1g55,timed_endpoints,110150
dhf_1g55,wire_length_um,1.08662e+06
dhf_1g55_eco4,bench_gap_tile_cycles,191
dhf_1g55_eco4,bench_lanes,7
dhf_1g55_eco4,bench_tile_cycles,191
dhf_1g55_eco4,cell_area_um2,19062.2
dhf_1g55_eco4,core_area_um2,68219.2
dhf_1g55_eco4,die_area_um2,70818.3
dhf_1g55_eco4,excepted_endpoints,156
dhf_1g55_eco4,exceptions,14
dhf_1g55_eco4,hold_slack_ns,0.005042
dhf_1g55_eco4,max_delays_ns,0.645
dhf_1g55_eco4,period_ns,0.645
dhf_1g55_eco4,power_mw,157.464
dhf_1g55_eco4,setup_slack_ns,0.006289
dhf_1g55_eco4,synth_cells,98584
dhf_1g55_eco4,tile_lane_cycles,1337
dhf_1g55_eco4,timed_endpoints,110150
dhf_1g55_eco4,wire_length_um,1.08662e+06
dhf_eco1,bench_gap_tile_cycles,191
dhf_eco1,bench_lanes,7
dhf_eco1,bench_tile_cycles,191
dhf_eco1,cell_area_um2,19062.1
dhf_eco1,core_area_um2,68219.2
dhf_eco1,die_area_um2,70818.3
dhf_eco1,excepted_endpoints,156
dhf_eco1,exceptions,14
dhf_eco1,hold_slack_ns,0.005042
dhf_eco1,max_delays_ns,0.678
dhf_eco1,period_ns,0.678
dhf_eco1,power_mw,151.25
dhf_eco1,setup_slack_ns,0.020728
dhf_eco1,synth_cells,97669
dhf_eco1,tile_lane_cycles,1337
dhf_eco1,timed_endpoints,110150
dhf_eco1,wire_length_um,1.08662e+06
dhf_eco2,bench_gap_tile_cycles,191
dhf_eco2,bench_lanes,7
dhf_eco2,bench_tile_cycles,191
dhf_eco2,cell_area_um2,19210.2
dhf_eco2,core_area_um2,68219.2
dhf_eco2,die_area_um2,70818.3
dhf_eco2,excepted_endpoints,156
dhf_eco2,exceptions,14
dhf_eco2,hold_slack_ns,0.009422
dhf_eco2,max_delays_ns,0.678
dhf_eco2,period_ns,0.678
dhf_eco2,power_mw,151.418
dhf_eco2,setup_slack_ns,0.020552
dhf_eco2,synth_cells,97669
dhf_eco2,tile_lane_cycles,1337
dhf_eco2,timed_endpoints,110150
dhf_eco2,wire_length_um,1.0882e+06
dhf_eco3,bench_gap_tile_cycles,191
dhf_eco3,bench_lanes,7
dhf_eco3,bench_tile_cycles,191
dhf_eco3,cell_area_um2,19210.2
dhf_eco3,core_area_um2,68219.2
dhf_eco3,die_area_um2,70818.3
dhf_eco3,excepted_endpoints,156
dhf_eco3,exceptions,14
dhf_eco3,hold_slack_ns,0.009422
dhf_eco3,max_delays_ns,0.678
dhf_eco3,period_ns,0.678
dhf_eco3,power_mw,151.112
dhf_eco3,setup_slack_ns,0.020552
dhf_eco3,synth_cells,97443
dhf_eco3,tile_lane_cycles,1337
dhf_eco3,timed_endpoints,110154
dhf_eco3,wire_length_um,1.08873e+06
dhf_eco4,bench_gap_tile_cycles,191
dhf_eco4,bench_lanes,7
dhf_eco4,bench_tile_cycles,191
dhf_eco4,cell_area_um2,19210.2
dhf_eco4,core_area_um2,68219.2
dhf_eco4,die_area_um2,70818.3
dhf_eco4,excepted_endpoints,156
dhf_eco4,exceptions,14
dhf_eco4,hold_slack_ns,0.009422
dhf_eco4,max_delays_ns,0.678
dhf_eco4,period_ns,0.678
dhf_eco4,power_mw,151.112
dhf_eco4,setup_slack_ns,0.020552
dhf_eco4,synth_cells,97965
dhf_eco4,tile_lane_cycles,1337
dhf_eco4,timed_endpoints,110154
dhf_eco4,wire_length_um,1.08873e+06
