name,figure,value
lemon_ipf,bench_latency_cycles,11
lemon_ipf,bench_lookups_per_100_cycles,200
lemon_ipf,bench_prefetches_per_100_cycles,200
lemon_ipf,cell_area_um2,8155.76
lemon_ipf,core_area_um2,34991.8
lemon_ipf,die_area_um2,36726.9
lemon_ipf,excepted_endpoints,2152
lemon_ipf,exceptions,14
lemon_ipf,hold_slack_ns,0.00932
lemon_ipf,max_delays_ns,11.611
lemon_ipf,period_ns,1.111
lemon_ipf,power_mw,49.9298
lemon_ipf,setup_slack_ns,0.067495
lemon_ipf,synth_cells,45005
lemon_ipf,timed_endpoints,45570
lemon_ipf,wire_length_um,429369
lemon_ipf_1ghz,bench_latency_cycles,11
lemon_ipf_1ghz,bench_lookups_per_100_cycles,200
lemon_ipf_1ghz,bench_prefetches_per_100_cycles,200
lemon_ipf_1ghz,cell_area_um2,8189.15
lemon_ipf_1ghz,core_area_um2,34991.8
lemon_ipf_1ghz,die_area_um2,36726.9
lemon_ipf_1ghz,excepted_endpoints,2200
lemon_ipf_1ghz,exceptions,14
lemon_ipf_1ghz,hold_slack_ns,0.013434
lemon_ipf_1ghz,max_delays_ns,11.5
lemon_ipf_1ghz,period_ns,1
lemon_ipf_1ghz,power_mw,52.7311
lemon_ipf_1ghz,setup_slack_ns,0.043559
lemon_ipf_1ghz,synth_cells,44155
lemon_ipf_1ghz,timed_endpoints,46226
lemon_ipf_1ghz,wire_length_um,453967
lemon_ipf_base2,bench_latency_cycles,11
lemon_ipf_base2,bench_lookups_per_100_cycles,200
lemon_ipf_base2,bench_prefetches_per_100_cycles,200
lemon_ipf_base2,cell_area_um2,8241.37
lemon_ipf_base2,core_area_um2,34991.8
lemon_ipf_base2,die_area_um2,36726.9
lemon_ipf_base2,excepted_endpoints,2160
lemon_ipf_base2,exceptions,14
lemon_ipf_base2,hold_slack_ns,0.00779
lemon_ipf_base2,max_delays_ns,11.611
lemon_ipf_base2,period_ns,1.111
lemon_ipf_base2,power_mw,49.939
lemon_ipf_base2,setup_slack_ns,0.072614
lemon_ipf_base2,synth_cells,44155
lemon_ipf_base2,timed_endpoints,45742
lemon_ipf_base2,wire_length_um,445638
lemon_ipf_eco1,bench_latency_cycles,11
lemon_ipf_eco1,bench_lookups_per_100_cycles,200
lemon_ipf_eco1,bench_prefetches_per_100_cycles,200
lemon_ipf_eco1,cell_area_um2,8193.32
lemon_ipf_eco1,core_area_um2,34991.8
lemon_ipf_eco1,die_area_um2,36726.9
lemon_ipf_eco1,excepted_endpoints,2160
lemon_ipf_eco1,exceptions,14
lemon_ipf_eco1,hold_slack_ns,0.010123
lemon_ipf_eco1,max_delays_ns,11.611
lemon_ipf_eco1,period_ns,1.111
lemon_ipf_eco1,power_mw,49.9558
lemon_ipf_eco1,setup_slack_ns,0.041125
lemon_ipf_eco1,synth_cells,44569
lemon_ipf_eco1,timed_endpoints,45594
lemon_ipf_eco1,wire_length_um,436378
lemon_ipf_eco2,bench_latency_cycles,11
lemon_ipf_eco2,bench_lookups_per_100_cycles,200
lemon_ipf_eco2,bench_prefetches_per_100_cycles,200
lemon_ipf_eco2,cell_area_um2,8194.41
lemon_ipf_eco2,core_area_um2,34991.8
lemon_ipf_eco2,die_area_um2,36726.9
lemon_ipf_eco2,excepted_endpoints,2160
lemon_ipf_eco2,exceptions,14
lemon_ipf_eco2,hold_slack_ns,0.010123
lemon_ipf_eco2,max_delays_ns,11.611
lemon_ipf_eco2,period_ns,1.111
lemon_ipf_eco2,power_mw,49.9561
lemon_ipf_eco2,setup_slack_ns,0.041125
lemon_ipf_eco2,synth_cells,44155
lemon_ipf_eco2,timed_endpoints,45594
lemon_ipf_eco2,wire_length_um,436415
lemon_ipf_eco3,bench_latency_cycles,11
lemon_ipf_eco3,bench_lookups_per_100_cycles,200
lemon_ipf_eco3,bench_prefetches_per_100_cycles,200
lemon_ipf_eco3,cell_area_um2,8241.37
lemon_ipf_eco3,core_area_um2,34991.8
lemon_ipf_eco3,die_area_um2,36726.9
lemon_ipf_eco3,excepted_endpoints,2164
lemon_ipf_eco3,exceptions,14
lemon_ipf_eco3,hold_slack_ns,0.007598
lemon_ipf_eco3,max_delays_ns,11.611
lemon_ipf_eco3,period_ns,1.111
lemon_ipf_eco3,power_mw,49.9393
lemon_ipf_eco3,setup_slack_ns,0.072325
lemon_ipf_eco3,synth_cells,44434
lemon_ipf_eco3,timed_endpoints,45748
lemon_ipf_eco3,wire_length_um,446310
lemon_ipf_lp,bench_latency_cycles,11
lemon_ipf_lp,bench_lookups_per_100_cycles,200
lemon_ipf_lp,bench_prefetches_per_100_cycles,200
lemon_ipf_lp,cell_area_um2,8092.24
lemon_ipf_lp,core_area_um2,34991.8
lemon_ipf_lp,die_area_um2,36726.9
lemon_ipf_lp,excepted_endpoints,2164
lemon_ipf_lp,exceptions,14
lemon_ipf_lp,hold_slack_ns,0.011066
lemon_ipf_lp,max_delays_ns,11.611
lemon_ipf_lp,period_ns,1.111
lemon_ipf_lp,power_mw,44.8552
lemon_ipf_lp,setup_slack_ns,0.054243
lemon_ipf_lp,synth_cells,44302
lemon_ipf_lp,timed_endpoints,45674
lemon_ipf_lp,wire_length_um,435647
