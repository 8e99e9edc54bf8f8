name,figure,value
stc_part,cell_area_um2,266357
stc_part,core_area_um2,412468
stc_part,die_area_um2,425866
stc_part,excepted_endpoints,0
stc_part,exceptions,4
stc_part,hold_slack_ns,0.130948
stc_part,period_ns,12.5
stc_part,power_mw,23.3952
stc_part,setup_slack_ns,0.204959
stc_part,synth_cells,23909
stc_part,timed_endpoints,14136
stc_part,wire_length_um,1.28888e+06
stc_top,bench_cycles_per_crossing,2
stc_top,bench_latency_cycles,11
stc_top,cell_area_um2,386945
stc_top,core_area_um2,4.29011e+06
stc_top,die_area_um2,4.38056e+06
stc_top,excepted_endpoints,1800
stc_top,exceptions,12
stc_top,hold_slack_ns,0.108017
stc_top,max_delays_ns,22.5
stc_top,period_ns,12.5
stc_top,power_mw,167.001
stc_top,setup_slack_ns,0.615347
stc_top,synth_cells,21221
stc_top,timed_endpoints,26042
stc_top,wire_length_um,3.55227e+06
stc_top_eco1,bench_cycles_per_crossing,2
stc_top_eco1,bench_latency_cycles,10
stc_top_eco1,cell_area_um2,266040
stc_top_eco1,core_area_um2,3.36425e+06
stc_top_eco1,die_area_um2,3.44729e+06
stc_top_eco1,excepted_endpoints,1868
stc_top_eco1,exceptions,10
stc_top_eco1,hold_slack_ns,0.123891
stc_top_eco1,max_delays_ns,22.5
stc_top_eco1,period_ns,12.5
stc_top_eco1,power_mw,121.365
stc_top_eco1,setup_slack_ns,0.145311
stc_top_eco1,synth_cells,15686
stc_top_eco1,timed_endpoints,19827
stc_top_eco1,wire_length_um,2.3238e+06
