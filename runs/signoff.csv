name,figure,value
cpa_engine,bench_points_per_kcycle,1000
cpa_engine,cell_area_um2,424742
cpa_engine,core_area_um2,3.78441e+06
cpa_engine,die_area_um2,3.86718e+06
cpa_engine,excepted_endpoints,1694
cpa_engine,exceptions,26
cpa_engine,hold_slack_ns,0.132355
cpa_engine,max_delays_ns,33.333
cpa_engine,period_ns,13.333
cpa_engine,power_mw,129.394
cpa_engine,setup_slack_ns,0.722463
cpa_engine,synth_cells,28204
cpa_engine,timed_endpoints,19867
cpa_engine,wire_length_um,2.50209e+06
cpa_engine-final,bench_points_per_kcycle,1000
cpa_engine-final,cell_area_um2,444892
cpa_engine-final,core_area_um2,3.78441e+06
cpa_engine-final,die_area_um2,3.86718e+06
cpa_engine-final,excepted_endpoints,1848
cpa_engine-final,exceptions,26
cpa_engine-final,hold_slack_ns,0.13183
cpa_engine-final,max_delays_ns,33.333
cpa_engine-final,period_ns,13.333
cpa_engine-final,power_mw,130.182
cpa_engine-final,setup_slack_ns,0.56008
cpa_engine-final,synth_cells,29960
cpa_engine-final,timed_endpoints,21028
cpa_engine-final,wire_length_um,2.5987e+06
