name,figure,value
tcc,bench_first_candidate_cycles,3677
tcc,bench_window_cycles,3661
tcc,cell_area_um2,1.43521e+06
tcc,core_area_um2,4.07528e+06
tcc,die_area_um2,4.16923e+06
tcc,die_aspect,1.97884
tcc,excepted_endpoints,25270
tcc,exceptions,18
tcc,hold_slack_ns,0.060566
tcc,max_delays_ns,7
tcc,period_ns,7.142
tcc,power_mw,58.0539
tcc,setup_slack_ns,0.048617
tcc,synth_cells,125511
tcc,timed_endpoints,75573
tcc,wire_length_um,5.19699e+06
