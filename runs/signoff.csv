name,figure,value
ewc_port,bench_bound_gbps_both_groups_144,203.5
ewc_port,bench_bound_gbps_one_group_144,100.8
ewc_port,bench_bound_gbps_one_group_20,28.2
ewc_port,bench_bound_gbps_one_port_20,14.4
ewc_port,bench_contention_tx_cycles_per_flit,8
ewc_port,bench_cut_through_ns,15.291
ewc_port,bench_cut_through_skp_directed_ns,14.799
ewc_port,bench_tx_cycles_per_flit,8
ewc_port,cell_area_um2,9876.36
ewc_port,core_area_um2,18200.5
ewc_port,die_area_um2,18811.7
ewc_port,excepted_endpoints,1881
ewc_port,exceptions,14
ewc_port,hold_slack_ns,0.00295
ewc_port,max_delays_ns,6.29197
ewc_port,multicycles,-1
ewc_port,period_ns,0.709
ewc_port,power_mw,35.9708
ewc_port,setup_slack_ns,0.002174
ewc_port,synth_cells,41768
ewc_port,timed_endpoints,67074
ewc_port,wire_length_um,406186
