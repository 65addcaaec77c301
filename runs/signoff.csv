name,figure,value
hollandite_inv,bench_ack_to_cpl_cycles,4
hollandite_inv,bench_issue_per_kcycle,1000
hollandite_inv,bench_retire_per_kcycle,1000
hollandite_inv,cell_area_um2,12334
hollandite_inv,core_area_um2,36339.2
hollandite_inv,die_area_um2,38108.6
hollandite_inv,excepted_endpoints,1742
hollandite_inv,exceptions,26
hollandite_inv,hold_slack_ns,0.009772
hollandite_inv,max_delays_ns,39.111
hollandite_inv,period_ns,1.111
hollandite_inv,power_mw,143.014
hollandite_inv,setup_slack_ns,0.006992
hollandite_inv,synth_cells,78382
hollandite_inv,timed_endpoints,71196
hollandite_inv,wire_length_um,667832
