name,figure,value
cns_part,bench_frame_cycles,64
cns_part,bench_latency_cycles,105
cns_part,cell_area_um2,305765
cns_part,core_area_um2,1.18337e+06
cns_part,die_area_um2,1.31873e+06
cns_part,excepted_endpoints,4
cns_part,exceptions,4
cns_part,hold_slack_ns,0.095518
cns_part,period_ns,7.518
cns_part,power_mw,50.9525
cns_part,setup_slack_ns,0.057827
cns_part,synth_cells,14092
cns_part,timed_endpoints,17296
cns_part,wire_length_um,1.34935e+06
cns_top,bench_frame_cycles,64
cns_top,bench_latency_cycles,105
cns_top,cell_area_um2,627998
cns_top,core_area_um2,7.09156e+06
cns_top,die_area_um2,7.74754e+06
cns_top,excepted_endpoints,6058
cns_top,exceptions,15
cns_top,hold_slack_ns,0.070704
cns_top,max_delays_ns,7
cns_top,period_ns,7.518
cns_top,power_mw,225.368
cns_top,setup_slack_ns,1.03715
cns_top,synth_cells,19663
cns_top,timed_endpoints,47430
cns_top,wire_length_um,2.08329e+06
