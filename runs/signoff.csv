name,figure,value
fdec,bench_latency_cycles,1087
fdec,bench_payload_mbps,3958
fdec,cell_area_um2,426471
fdec,core_area_um2,1.00137e+07
fdec,die_area_um2,1.01652e+07
fdec,excepted_endpoints,14
fdec,exceptions,9
fdec,hold_slack_ns,0.10396
fdec,max_delays_ns,7.5
fdec,period_ns,7.5
fdec,power_mw,93.3187
fdec,setup_slack_ns,2.26337
fdec,synth_cells,18581
fdec,timed_endpoints,19020
fdec,wire_length_um,1.60679e+06
fdec_eco1,bench_latency_cycles,1087
fdec_eco1,bench_payload_mbps,3999
fdec_eco1,cell_area_um2,434326
fdec_eco1,core_area_um2,1.00137e+07
fdec_eco1,die_area_um2,1.01652e+07
fdec_eco1,excepted_endpoints,16
fdec_eco1,exceptions,9
fdec_eco1,hold_slack_ns,0.09211
fdec_eco1,max_delays_ns,7.5
fdec_eco1,period_ns,7.5
fdec_eco1,power_mw,93.3123
fdec_eco1,setup_slack_ns,1.54207
fdec_eco1,synth_cells,18608
fdec_eco1,timed_endpoints,19011
fdec_eco1,wire_length_um,1.63351e+06
fdec_lane,bench_latency_cycles,1087
fdec_lane,bench_payload_mbps,3958
fdec_lane,cell_area_um2,313410
fdec_lane,core_area_um2,1.35126e+06
fdec_lane,die_area_um2,1.37129e+06
fdec_lane,excepted_endpoints,0
fdec_lane,exceptions,2
fdec_lane,hold_slack_ns,0.10322
fdec_lane,period_ns,7.5
fdec_lane,power_mw,19.2622
fdec_lane,setup_slack_ns,0.924542
fdec_lane,synth_cells,19524
fdec_lane,timed_endpoints,11898
fdec_lane,wire_length_um,1.17552e+06
