name,figure,value
stc_part,bench_cycles_per_crossing,2
stc_part,bench_latency_cycles,10
stc_part,cell_area_um2,176777
stc_part,core_area_um2,284876
stc_part,die_area_um2,296031
stc_part,excepted_endpoints,0
stc_part,exceptions,4
stc_part,hold_slack_ns,0.085284
stc_part,period_ns,12.5
stc_part,power_mw,10.8191
stc_part,setup_slack_ns,0.315493
stc_part,synth_cells,16337
stc_part,timed_endpoints,9670
stc_part,wire_length_um,737936
stc_top,bench_cycles_per_crossing,2
stc_top,bench_latency_cycles,10
stc_top,cell_area_um2,261316
stc_top,core_area_um2,3.61295e+06
stc_top,die_area_um2,3.71325e+06
stc_top,excepted_endpoints,1834
stc_top,exceptions,10
stc_top,hold_slack_ns,0.114474
stc_top,max_delays_ns,22.5
stc_top,period_ns,12.5
stc_top,power_mw,95.0791
stc_top,setup_slack_ns,1.40514
stc_top,synth_cells,16134
stc_top,timed_endpoints,19682
stc_top,wire_length_um,2.34529e+06
