name,figure,value
aniso,bench_cycles,1297
aniso,bench_probes_per_cycle,4
aniso,bench_quads_per_cycle,1
aniso,bench_result_latency_max,826
aniso,bench_result_latency_mean,241.7
aniso,bench_skew_probes_per_cycle,4
aniso,cell_area_um2,12731.3
aniso,core_area_um2,26951.8
aniso,die_area_um2,28419.6
aniso,excepted_endpoints,21192
aniso,exceptions,13
aniso,hold_slack_ns,0.009664
aniso,max_delays_ns,11.176
aniso,period_ns,1.176
aniso,power_mw,93.4891
aniso,setup_slack_ns,0.007809
aniso,synth_cells,85568
aniso,timed_endpoints,55752
aniso,wire_length_um,642875
