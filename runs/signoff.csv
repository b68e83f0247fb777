name,figure,value
cns_part,bench_frame_cycles,64
cns_part,bench_latency_cycles,105
cns_part,cell_area_um2,296050
cns_part,core_area_um2,1.18337e+06
cns_part,die_area_um2,1.31873e+06
cns_part,excepted_endpoints,4
cns_part,exceptions,5
cns_part,hold_slack_ns,0.062003
cns_part,period_ns,7.518
cns_part,power_mw,40.4328
cns_part,setup_slack_ns,0.803189
cns_part,synth_cells,14114
cns_part,timed_endpoints,17295
cns_part,wire_length_um,1.16322e+06
