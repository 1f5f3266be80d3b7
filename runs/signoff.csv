name,figure,value
ssl_chip,bench_hop_latency_cycles,504792
ssl_chip,cell_area_um2,918152
ssl_chip,core_area_um2,5.71786e+06
ssl_chip,die_area_um2,9.77813e+06
ssl_chip,hold_slack_ns,0.033706
ssl_chip,period_ns,8.138
ssl_chip,setup_slack_ns,0.586295
ssl_chip,synth_cells,41626
