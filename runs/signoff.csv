name,figure,value
ssl_chip,bench_hop_latency_cycles,505560
ssl_chip,cell_area_um2,939845
ssl_chip,core_area_um2,5.71786e+06
ssl_chip,core_power_mw,33.5
ssl_chip,die_area_um2,9.77813e+06
ssl_chip,excepted_endpoints,17779
ssl_chip,exceptions,32
ssl_chip,hold_slack_ns,0.109276
ssl_chip,max_delays_ns,171.276
ssl_chip,multicycles,47
ssl_chip,period_ns,8.138
ssl_chip,power_mw,100.655
ssl_chip,setup_slack_ns,0.229433
ssl_chip,synth_cells,38581
ssl_chip,timed_endpoints,83170
ssl_chip,wire_length_um,3.4018e+06
ssl_chip_eco1,bench_hop_latency_cycles,504792
ssl_chip_eco1,cell_area_um2,917085
ssl_chip_eco1,core_area_um2,5.71786e+06
ssl_chip_eco1,die_area_um2,9.77813e+06
ssl_chip_eco1,excepted_endpoints,17361
ssl_chip_eco1,exceptions,33
ssl_chip_eco1,hold_slack_ns,0.103634
ssl_chip_eco1,max_delays_ns,171.276
ssl_chip_eco1,multicycles,51
ssl_chip_eco1,period_ns,8.138
ssl_chip_eco1,power_mw,119.104
ssl_chip_eco1,setup_slack_ns,0.555715
ssl_chip_eco1,synth_cells,41900
ssl_chip_eco1,timed_endpoints,80966
ssl_chip_eco1,wire_length_um,3.51877e+06
