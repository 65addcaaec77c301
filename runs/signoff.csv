name,figure,value
hollandite_inv,bench_ack_to_cpl_cycles,4
hollandite_inv,bench_issue_per_kcycle,1000
hollandite_inv,bench_retire_per_kcycle,1000
hollandite_inv,cell_area_um2,12111.7
hollandite_inv,core_area_um2,36332
hollandite_inv,die_area_um2,38101.2
hollandite_inv,excepted_endpoints,416
hollandite_inv,exceptions,26
hollandite_inv,hold_slack_ns,0.007757
hollandite_inv,max_delays_ns,39.111
hollandite_inv,period_ns,1.111
hollandite_inv,power_mw,142.27
hollandite_inv,setup_slack_ns,0.005095
hollandite_inv,synth_cells,76235
hollandite_inv,timed_endpoints,57351
hollandite_inv,wire_length_um,575943
