name,figure,value
cpa_engine,bench_points_per_kcycle,1000
cpa_engine,cell_area_um2,393326
cpa_engine,core_area_um2,3.78441e+06
cpa_engine,die_area_um2,3.86718e+06
cpa_engine,excepted_endpoints,1694
cpa_engine,exceptions,25
cpa_engine,hold_slack_ns,0.1433
cpa_engine,max_delays_ns,33.333
cpa_engine,period_ns,13.333
cpa_engine,power_mw,125.775
cpa_engine,setup_slack_ns,0.367848
cpa_engine,synth_cells,28204
cpa_engine,timed_endpoints,23630
cpa_engine,wire_length_um,1.9848e+06
cpa_engine-final,bench_points_per_kcycle,1000
cpa_engine-final,cell_area_um2,421577
cpa_engine-final,core_area_um2,3.78441e+06
cpa_engine-final,die_area_um2,3.86718e+06
cpa_engine-final,excepted_endpoints,1848
cpa_engine-final,exceptions,25
cpa_engine-final,hold_slack_ns,0.124556
cpa_engine-final,max_delays_ns,33.333
cpa_engine-final,period_ns,13.333
cpa_engine-final,power_mw,127.815
cpa_engine-final,setup_slack_ns,0.659663
cpa_engine-final,synth_cells,29960
cpa_engine-final,timed_endpoints,25024
cpa_engine-final,wire_length_um,2.08767e+06
