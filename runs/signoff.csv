name,figure,value
ewc_port,bench_bound_gbps_both_groups_144,203.5
ewc_port,bench_bound_gbps_one_group_144,101.3
ewc_port,bench_bound_gbps_one_group_20,28.2
ewc_port,bench_bound_gbps_one_port_20,14.4
ewc_port,bench_contention_tx_cycles_per_flit,8
ewc_port,bench_cut_through_ns,13.799
ewc_port,bench_tx_cycles_per_flit,8
ewc_port,cell_area_um2,9895.45
ewc_port,core_area_um2,18119.3
ewc_port,die_area_um2,18778.1
ewc_port,excepted_endpoints,1881
ewc_port,exceptions,14
ewc_port,hold_slack_ns,0.001546
ewc_port,max_delays_ns,6.33676
ewc_port,multicycles,-1
ewc_port,period_ns,0.709
ewc_port,power_mw,36.1992
ewc_port,setup_slack_ns,0.001513
ewc_port,synth_cells,41336
ewc_port,timed_endpoints,67066
ewc_port,wire_length_um,425236
