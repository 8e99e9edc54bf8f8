name,figure,value
stc_part,cell_area_um2,178019
stc_part,core_area_um2,283851
stc_part,die_area_um2,294982
stc_part,excepted_endpoints,0
stc_part,exceptions,4
stc_part,hold_slack_ns,0.0789
stc_part,period_ns,12.5
stc_part,power_mw,17.7658
stc_part,setup_slack_ns,0.151748
stc_part,synth_cells,16470
stc_part,timed_endpoints,9670
stc_part,wire_length_um,701260
stc_top,bench_cycles_per_crossing,2
stc_top,bench_latency_cycles,10
stc_top,cell_area_um2,264168
stc_top,core_area_um2,3.60843e+06
stc_top,die_area_um2,3.70817e+06
stc_top,excepted_endpoints,1834
stc_top,exceptions,10
stc_top,hold_slack_ns,0.117767
stc_top,max_delays_ns,22.5
stc_top,period_ns,12.5
stc_top,power_mw,123.326
stc_top,setup_slack_ns,0.399623
stc_top,synth_cells,16132
stc_top,timed_endpoints,19682
stc_top,wire_length_um,2.58802e+06
