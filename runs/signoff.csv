name,figure,value
gcp,beam_cycles_over_ideal,0
gcp,bench_beam_cycles,1024
gcp,bench_conflict_stalls,0
gcp,bench_fill_wait,2
gcp,bench_lanes,4
gcp,bench_replay_cycles,0
gcp,cell_area_um2,635239
gcp,core_area_um2,6.24409e+06
gcp,die_area_um2,6.48918e+06
gcp,excepted_endpoints,5722
gcp,exceptions,13
gcp,hold_slack_ns,0.062302
gcp,max_delays_ns,12.8
gcp,period_ns,12.8
gcp,power_mw,84.3303
gcp,setup_slack_ns,0.389678
gcp,synth_cells,65547
gcp,timed_endpoints,34317
gcp,wire_length_um,3.2703e+06
gcp_eco,beam_cycles_over_ideal,0
gcp_eco,bench_beam_cycles,1024
gcp_eco,bench_conflict_stalls,0
gcp_eco,bench_fill_wait,2
gcp_eco,bench_lanes,4
gcp_eco,bench_replay_cycles,0
gcp_eco,cell_area_um2,635557
gcp_eco,core_area_um2,6.24409e+06
gcp_eco,die_area_um2,6.48918e+06
gcp_eco,eco_cells,34
gcp_eco,excepted_endpoints,5722
gcp_eco,exceptions,13
gcp_eco,hold_slack_ns,0.062254
gcp_eco,max_delays_ns,12.8
gcp_eco,period_ns,12.8
gcp_eco,power_mw,84.3356
gcp_eco,setup_slack_ns,0.181851
gcp_eco,synth_cells,65568
gcp_eco,timed_endpoints,34317
gcp_eco,wire_length_um,3.27371e+06
