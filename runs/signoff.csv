name,figure,value
cpa_engine,bench_points_per_kcycle,1000
cpa_engine,cell_area_um2,415794
cpa_engine,core_area_um2,3.78441e+06
cpa_engine,die_area_um2,3.86718e+06
cpa_engine,excepted_endpoints,1694
cpa_engine,exceptions,25
cpa_engine,hold_slack_ns,0.099685
cpa_engine,max_delays_ns,33.333
cpa_engine,period_ns,13.333
cpa_engine,power_mw,127.27
cpa_engine,setup_slack_ns,0.702344
cpa_engine,synth_cells,28212
cpa_engine,timed_endpoints,23612
cpa_engine,wire_length_um,2.02287e+06
cpa_engine-fast,bench_points_per_kcycle,1000
cpa_engine-fast,bench_tracking_end_ns,151240
cpa_engine-fast,bench_tracking_start_ns,62352
cpa_engine-fast,cell_area_um2,453349
cpa_engine-fast,core_area_um2,3.78441e+06
cpa_engine-fast,die_area_um2,3.86718e+06
cpa_engine-fast,excepted_endpoints,1848
cpa_engine-fast,exceptions,25
cpa_engine-fast,hold_slack_ns,0.100038
cpa_engine-fast,max_delays_ns,31.111
cpa_engine-fast,period_ns,11.111
cpa_engine-fast,power_mw,103.07
cpa_engine-fast,setup_slack_ns,0.138442
cpa_engine-fast,synth_cells,32645
cpa_engine-fast,timed_endpoints,25354
cpa_engine-fast,wire_length_um,2.31144e+06
cpa_engine-final,bench_points_per_kcycle,1000
cpa_engine-final,cell_area_um2,443589
cpa_engine-final,core_area_um2,3.78441e+06
cpa_engine-final,die_area_um2,3.86718e+06
cpa_engine-final,excepted_endpoints,1848
cpa_engine-final,exceptions,25
cpa_engine-final,hold_slack_ns,0.131951
cpa_engine-final,max_delays_ns,33.333
cpa_engine-final,period_ns,13.333
cpa_engine-final,power_mw,128.619
cpa_engine-final,setup_slack_ns,0.464371
cpa_engine-final,synth_cells,30287
cpa_engine-final,timed_endpoints,25012
cpa_engine-final,wire_length_um,2.12064e+06
cpa_engine-final-eco1,bench_points_per_kcycle,1000
cpa_engine-final-eco1,cell_area_um2,443589
cpa_engine-final-eco1,core_area_um2,3.78441e+06
cpa_engine-final-eco1,die_area_um2,3.86718e+06
cpa_engine-final-eco1,excepted_endpoints,1848
cpa_engine-final-eco1,exceptions,25
cpa_engine-final-eco1,hold_slack_ns,0.132349
cpa_engine-final-eco1,max_delays_ns,33.333
cpa_engine-final-eco1,period_ns,13.333
cpa_engine-final-eco1,power_mw,128.635
cpa_engine-final-eco1,setup_slack_ns,0.464371
cpa_engine-final-eco1,synth_cells,30278
cpa_engine-final-eco1,timed_endpoints,25210
cpa_engine-final-eco1,wire_length_um,2.14021e+06
cpa_engine-final-lp,bench_points_per_kcycle,1000
cpa_engine-final-lp,cell_area_um2,447249
cpa_engine-final-lp,core_area_um2,3.78441e+06
cpa_engine-final-lp,die_area_um2,3.86718e+06
cpa_engine-final-lp,excepted_endpoints,1850
cpa_engine-final-lp,exceptions,25
cpa_engine-final-lp,hold_slack_ns,0.139155
cpa_engine-final-lp,max_delays_ns,33.333
cpa_engine-final-lp,period_ns,13.333
cpa_engine-final-lp,power_mw,92.6766
cpa_engine-final-lp,setup_slack_ns,0.261092
cpa_engine-final-lp,synth_cells,30695
cpa_engine-final-lp,timed_endpoints,25157
cpa_engine-final-lp,wire_length_um,2.22095e+06
cpa_engine-final-lp-eco1,bench_points_per_kcycle,1000
cpa_engine-final-lp-eco1,bench_tracking_end_ns,181460
cpa_engine-final-lp-eco1,bench_tracking_start_ns,74796
cpa_engine-final-lp-eco1,cell_area_um2,449683
cpa_engine-final-lp-eco1,core_area_um2,3.78441e+06
cpa_engine-final-lp-eco1,die_area_um2,3.86718e+06
cpa_engine-final-lp-eco1,excepted_endpoints,1850
cpa_engine-final-lp-eco1,exceptions,25
cpa_engine-final-lp-eco1,hold_slack_ns,0.134282
cpa_engine-final-lp-eco1,max_delays_ns,33.333
cpa_engine-final-lp-eco1,period_ns,13.333
cpa_engine-final-lp-eco1,power_mw,92.7035
cpa_engine-final-lp-eco1,setup_slack_ns,0.261092
cpa_engine-final-lp-eco1,synth_cells,30908
cpa_engine-final-lp-eco1,timed_endpoints,25355
cpa_engine-final-lp-eco1,wire_length_um,2.25513e+06
cpa_engine-wide,bench_points_per_kcycle,1000
cpa_engine-wide,bench_tracking_end_ns,181460
cpa_engine-wide,bench_tracking_start_ns,74796
cpa_engine-wide,cell_area_um2,464093
cpa_engine-wide,core_area_um2,3.77466e+06
cpa_engine-wide,die_area_um2,3.86717e+06
cpa_engine-wide,excepted_endpoints,1848
cpa_engine-wide,exceptions,25
cpa_engine-wide,hold_slack_ns,0.125924
cpa_engine-wide,max_delays_ns,33.333
cpa_engine-wide,period_ns,13.333
cpa_engine-wide,power_mw,95.079
cpa_engine-wide,setup_slack_ns,0.507688
cpa_engine-wide,synth_cells,30908
cpa_engine-wide,timed_endpoints,25354
cpa_engine-wide,wire_length_um,2.48667e+06
