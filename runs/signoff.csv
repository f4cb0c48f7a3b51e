name,figure,value
gcp,beam_cycles_over_ideal,0
gcp,bench_beam_cycles,1024
gcp,bench_conflict_stalls,0
gcp,bench_fill_wait,2
gcp,bench_lanes,4
gcp,bench_replay_cycles,0
gcp,cell_area_um2,634263
gcp,core_area_um2,6.24409e+06
gcp,die_area_um2,6.48918e+06
gcp,excepted_endpoints,5716
gcp,exceptions,13
gcp,hold_slack_ns,0.070299
gcp,max_delays_ns,12.8
gcp,period_ns,12.8
gcp,power_mw,84.0986
gcp,setup_slack_ns,0.332603
gcp,synth_cells,65258
gcp,timed_endpoints,34342
gcp,wire_length_um,3.27805e+06
gcp_eco,beam_cycles_over_ideal,0
gcp_eco,bench_beam_cycles,1024
gcp_eco,bench_conflict_stalls,0
gcp_eco,bench_fill_wait,2
gcp_eco,bench_lanes,4
gcp_eco,bench_replay_cycles,0
gcp_eco,cell_area_um2,617729
gcp_eco,core_area_um2,6.24409e+06
gcp_eco,die_area_um2,6.48918e+06
gcp_eco,eco_cells,47
gcp_eco,excepted_endpoints,5728
gcp_eco,exceptions,13
gcp_eco,hold_slack_ns,0.065259
gcp_eco,max_delays_ns,12.8
gcp_eco,period_ns,12.8
gcp_eco,power_mw,84.0053
gcp_eco,setup_slack_ns,0.272141
gcp_eco,synth_cells,65347
gcp_eco,timed_endpoints,34288
gcp_eco,wire_length_um,3.24095e+06
