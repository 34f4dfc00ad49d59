name,figure,value
mannar_rvd,bench_block_latency_cycles,28
mannar_rvd,bench_cycles_per_block,16
mannar_rvd,cell_area_um2,11589.9
mannar_rvd,core_area_um2,40731.5
mannar_rvd,die_area_um2,41632.2
mannar_rvd,excepted_endpoints,604
mannar_rvd,exceptions,14
mannar_rvd,hold_slack_ns,0.00312
mannar_rvd,max_delays_ns,10.909
mannar_rvd,period_ns,0.909
mannar_rvd,power_mw,88.5047
mannar_rvd,setup_slack_ns,0.010092
mannar_rvd,synth_cells,68004
mannar_rvd,timed_endpoints,56910
mannar_rvd,wire_length_um,501565
