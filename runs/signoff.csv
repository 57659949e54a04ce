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
tcc_eco1,bench_first_candidate_cycles,3677
tcc_eco1,bench_window_cycles,3661
tcc_eco1,cell_area_um2,1.43701e+06
tcc_eco1,core_area_um2,4.07528e+06
tcc_eco1,die_area_um2,4.16923e+06
tcc_eco1,die_aspect,1.97884
tcc_eco1,eco_cells_added_moved,91
tcc_eco1,excepted_endpoints,25306
tcc_eco1,exceptions,18
tcc_eco1,hold_slack_ns,0.056512
tcc_eco1,max_delays_ns,7
tcc_eco1,period_ns,7.142
tcc_eco1,power_mw,58.2276
tcc_eco1,setup_slack_ns,0.048551
tcc_eco1,synth_cells,125734
tcc_eco1,timed_endpoints,75681
tcc_eco1,wire_length_um,5.20591e+06
