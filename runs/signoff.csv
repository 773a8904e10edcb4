name,figure,value
cpa_engine,bench_points_per_kcycle,1000
cpa_engine,cell_area_um2,422864
cpa_engine,core_area_um2,3.78441e+06
cpa_engine,die_area_um2,3.86718e+06
cpa_engine,excepted_endpoints,1694
cpa_engine,exceptions,25
cpa_engine,hold_slack_ns,0.136752
cpa_engine,max_delays_ns,33.333
cpa_engine,period_ns,13.333
cpa_engine,power_mw,127.918
cpa_engine,setup_slack_ns,0.808755
cpa_engine,synth_cells,28140
cpa_engine,timed_endpoints,23624
cpa_engine,wire_length_um,2.04638e+06
cpa_engine-fast,bench_points_per_kcycle,1000
cpa_engine-fast,bench_tracking_end_ns,151240
cpa_engine-fast,bench_tracking_start_ns,62352
cpa_engine-fast,cell_area_um2,446359
cpa_engine-fast,core_area_um2,3.78441e+06
cpa_engine-fast,die_area_um2,3.86718e+06
cpa_engine-fast,excepted_endpoints,1848
cpa_engine-fast,exceptions,25
cpa_engine-fast,hold_slack_ns,0.121266
cpa_engine-fast,max_delays_ns,31.111
cpa_engine-fast,period_ns,11.111
cpa_engine-fast,power_mw,102.292
cpa_engine-fast,setup_slack_ns,0.107605
cpa_engine-fast,synth_cells,32843
cpa_engine-fast,timed_endpoints,25366
cpa_engine-fast,wire_length_um,2.25712e+06
cpa_engine-final,bench_points_per_kcycle,1000
cpa_engine-final,cell_area_um2,433333
cpa_engine-final,core_area_um2,3.78441e+06
cpa_engine-final,die_area_um2,3.86718e+06
cpa_engine-final,excepted_endpoints,1848
cpa_engine-final,exceptions,25
cpa_engine-final,hold_slack_ns,0.134451
cpa_engine-final,max_delays_ns,33.333
cpa_engine-final,period_ns,13.333
cpa_engine-final,power_mw,128.448
cpa_engine-final,setup_slack_ns,0.534209
cpa_engine-final,synth_cells,30288
cpa_engine-final,timed_endpoints,25024
cpa_engine-final,wire_length_um,2.13019e+06
cpa_engine-final-eco1,bench_points_per_kcycle,1000
cpa_engine-final-eco1,cell_area_um2,433333
cpa_engine-final-eco1,core_area_um2,3.78441e+06
cpa_engine-final-eco1,die_area_um2,3.86718e+06
cpa_engine-final-eco1,excepted_endpoints,1848
cpa_engine-final-eco1,exceptions,25
cpa_engine-final-eco1,hold_slack_ns,0.134794
cpa_engine-final-eco1,max_delays_ns,33.333
cpa_engine-final-eco1,period_ns,13.333
cpa_engine-final-eco1,power_mw,128.466
cpa_engine-final-eco1,setup_slack_ns,0.53421
cpa_engine-final-eco1,synth_cells,30278
cpa_engine-final-eco1,timed_endpoints,25222
cpa_engine-final-eco1,wire_length_um,2.15188e+06
cpa_engine-final-lp,bench_points_per_kcycle,1000
cpa_engine-final-lp,cell_area_um2,462147
cpa_engine-final-lp,core_area_um2,3.78441e+06
cpa_engine-final-lp,die_area_um2,3.86718e+06
cpa_engine-final-lp,excepted_endpoints,1850
cpa_engine-final-lp,exceptions,25
cpa_engine-final-lp,hold_slack_ns,0.121925
cpa_engine-final-lp,max_delays_ns,33.333
cpa_engine-final-lp,period_ns,13.333
cpa_engine-final-lp,power_mw,93.946
cpa_engine-final-lp,setup_slack_ns,0.233875
cpa_engine-final-lp,synth_cells,30794
cpa_engine-final-lp,timed_endpoints,25169
cpa_engine-final-lp,wire_length_um,2.29977e+06
cpa_engine-final-lp-eco1,bench_points_per_kcycle,1000
cpa_engine-final-lp-eco1,bench_tracking_end_ns,181460
cpa_engine-final-lp-eco1,bench_tracking_start_ns,74796
cpa_engine-final-lp-eco1,cell_area_um2,464534
cpa_engine-final-lp-eco1,core_area_um2,3.78441e+06
cpa_engine-final-lp-eco1,die_area_um2,3.86718e+06
cpa_engine-final-lp-eco1,excepted_endpoints,1850
cpa_engine-final-lp-eco1,exceptions,25
cpa_engine-final-lp-eco1,hold_slack_ns,0.126851
cpa_engine-final-lp-eco1,max_delays_ns,33.333
cpa_engine-final-lp-eco1,period_ns,13.333
cpa_engine-final-lp-eco1,power_mw,93.9759
cpa_engine-final-lp-eco1,setup_slack_ns,0.233873
cpa_engine-final-lp-eco1,synth_cells,31036
cpa_engine-final-lp-eco1,timed_endpoints,25367
cpa_engine-final-lp-eco1,wire_length_um,2.33356e+06
cpa_engine-wide,bench_points_per_kcycle,1000
cpa_engine-wide,bench_tracking_end_ns,181460
cpa_engine-wide,bench_tracking_start_ns,74796
cpa_engine-wide,cell_area_um2,461431
cpa_engine-wide,core_area_um2,3.77466e+06
cpa_engine-wide,die_area_um2,3.86717e+06
cpa_engine-wide,excepted_endpoints,1850
cpa_engine-wide,exceptions,25
cpa_engine-wide,hold_slack_ns,0.14146
cpa_engine-wide,max_delays_ns,33.333
cpa_engine-wide,period_ns,13.333
cpa_engine-wide,power_mw,95.709
cpa_engine-wide,setup_slack_ns,0.416202
cpa_engine-wide,synth_cells,31036
cpa_engine-wide,timed_endpoints,25367
cpa_engine-wide,wire_length_um,2.4966e+06
