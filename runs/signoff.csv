name,figure,value
cns_part,bench_frame_cycles,64
cns_part,bench_latency_cycles,105
cns_part,cell_area_um2,311886
cns_part,core_area_um2,1.18337e+06
cns_part,die_area_um2,1.31873e+06
cns_part,excepted_endpoints,4
cns_part,exceptions,4
cns_part,hold_slack_ns,0.101324
cns_part,period_ns,6.666
cns_part,power_mw,49.0526
cns_part,setup_slack_ns,0.252719
cns_part,synth_cells,14145
cns_part,timed_endpoints,17380
cns_part,wire_length_um,1.16578e+06
cns_top,bench_frame_cycles,64
cns_top,bench_latency_cycles,105
cns_top,cell_area_um2,736634
cns_top,core_area_um2,7.30307e+06
cns_top,die_area_um2,7.96845e+06
cns_top,excepted_endpoints,14908
cns_top,exceptions,15
cns_top,hold_slack_ns,0.080872
cns_top,max_delays_ns,13
cns_top,period_ns,6.666
cns_top,power_mw,227.427
cns_top,setup_slack_ns,0.234389
cns_top,synth_cells,25367
cns_top,timed_endpoints,53358
cns_top,wire_length_um,2.4982e+06
cns_top_eco1,bench_frame_cycles,64
cns_top_eco1,bench_latency_cycles,105
cns_top_eco1,cell_area_um2,628659
cns_top_eco1,core_area_um2,7.09156e+06
cns_top_eco1,die_area_um2,7.74754e+06
cns_top_eco1,excepted_endpoints,6058
cns_top_eco1,exceptions,15
cns_top_eco1,hold_slack_ns,0.069371
cns_top_eco1,max_delays_ns,7
cns_top_eco1,period_ns,7.518
cns_top_eco1,power_mw,229.121
cns_top_eco1,setup_slack_ns,0.883406
cns_top_eco1,synth_cells,19696
cns_top_eco1,timed_endpoints,47526
cns_top_eco1,wire_length_um,2.09389e+06
