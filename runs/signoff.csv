name,figure,value
mannar_rvd,bench_block_latency_cycles,28
mannar_rvd,bench_cycles_per_block,16
mannar_rvd,cell_area_um2,11566.8
mannar_rvd,core_area_um2,40731.5
mannar_rvd,die_area_um2,41632.2
mannar_rvd,excepted_endpoints,604
mannar_rvd,exceptions,14
mannar_rvd,hold_slack_ns,0.005232
mannar_rvd,max_delays_ns,10.909
mannar_rvd,period_ns,0.909
mannar_rvd,power_mw,88.6638
mannar_rvd,setup_slack_ns,0.013239
mannar_rvd,synth_cells,67956
mannar_rvd,timed_endpoints,56894
mannar_rvd,wire_length_um,506211
