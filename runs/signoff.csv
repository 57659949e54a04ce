name,figure,value
tcc,bench_first_candidate_cycles,3268
tcc,bench_window_cycles,3252
tcc,cell_area_um2,2.04283e+06
tcc,core_area_um2,5.05677e+06
tcc,die_area_um2,5.16138e+06
tcc,die_aspect,1.98119
tcc,excepted_endpoints,31834
tcc,exceptions,18
tcc,hold_slack_ns,0.023958
tcc,max_delays_ns,7
tcc,period_ns,7.142
tcc,power_mw,84.9442
tcc,setup_slack_ns,0.010179
tcc,synth_cells,190550
tcc,timed_endpoints,94875
tcc,wire_length_um,8.38175e+06
tcc_eco1,bench_first_candidate_cycles,3268
tcc_eco1,bench_window_cycles,3252
tcc_eco1,cell_area_um2,2.04516e+06
tcc_eco1,core_area_um2,5.05677e+06
tcc_eco1,die_area_um2,5.16138e+06
tcc_eco1,die_aspect,1.98119
tcc_eco1,eco_cells_added_moved,125
tcc_eco1,excepted_endpoints,31870
tcc_eco1,exceptions,18
tcc_eco1,hold_slack_ns,0.02367
tcc_eco1,max_delays_ns,7
tcc_eco1,period_ns,7.142
tcc_eco1,power_mw,85.1686
tcc_eco1,setup_slack_ns,0.010178
tcc_eco1,synth_cells,190849
tcc_eco1,timed_endpoints,94983
tcc_eco1,wire_length_um,8.39533e+06
tcc_eco2,bench_first_candidate_cycles,3268
tcc_eco2,bench_window_cycles,3252
tcc_eco2,cell_area_um2,2.04763e+06
tcc_eco2,core_area_um2,5.05677e+06
tcc_eco2,die_area_um2,5.16138e+06
tcc_eco2,die_aspect,1.98119
tcc_eco2,eco_cells_added_moved,232
tcc_eco2,excepted_endpoints,31894
tcc_eco2,exceptions,18
tcc_eco2,hold_slack_ns,0.024431
tcc_eco2,max_delays_ns,7
tcc_eco2,period_ns,7.142
tcc_eco2,power_mw,85.2759
tcc_eco2,setup_slack_ns,0.010032
tcc_eco2,synth_cells,191068
tcc_eco2,timed_endpoints,95057
tcc_eco2,wire_length_um,8.4178e+06
