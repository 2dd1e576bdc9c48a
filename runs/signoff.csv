name,figure,value
ewc_port,bench_bound_gbps_both_groups_144,203
ewc_port,bench_bound_gbps_one_group_144,100.8
ewc_port,bench_bound_gbps_one_group_20,28.2
ewc_port,bench_bound_gbps_one_port_20,14.4
ewc_port,bench_contention_tx_cycles_per_flit,8
ewc_port,bench_cut_through_ns,15.291
ewc_port,bench_cut_through_skp_directed_ns,14.799
ewc_port,bench_one_port_20_gbps,14.12
ewc_port,bench_one_port_20_tx_cycles_per_flit,16.71
ewc_port,bench_tx_cycles_per_flit,8
ewc_port,cell_area_um2,9827.49
ewc_port,core_area_um2,18200.5
ewc_port,die_area_um2,18811.7
ewc_port,excepted_endpoints,1901
ewc_port,exceptions,17
ewc_port,hold_slack_ns,0.004116
ewc_port,max_delays_ns,6.29509
ewc_port,multicycles,-1
ewc_port,period_ns,0.709
ewc_port,power_mw,35.9871
ewc_port,setup_slack_ns,0.004688
ewc_port,synth_cells,41666
ewc_port,timed_endpoints,67074
ewc_port,wire_length_um,399526
