name,figure,value
ewc_port,bench_bound_gbps_both_groups_144,204
ewc_port,bench_bound_gbps_one_group_144,100.8
ewc_port,bench_bound_gbps_one_group_20,28.4
ewc_port,bench_bound_gbps_one_port_20,14.4
ewc_port,bench_contention_tx_cycles_per_flit,8
ewc_port,bench_cut_through_ns,13.087
ewc_port,bench_tx_cycles_per_flit,8
ewc_port,cell_area_um2,10303.2
ewc_port,core_area_um2,16949.2
ewc_port,die_area_um2,17577.2
ewc_port,excepted_endpoints,1808
ewc_port,exceptions,10
ewc_port,hold_slack_ns,-0.00039
ewc_port,max_delays_ns,0.709
ewc_port,multicycles,-1
ewc_port,period_ns,0.709
ewc_port,power_mw,36.5053
ewc_port,setup_slack_ns,-0.177877
ewc_port,synth_cells,41876
ewc_port,timed_endpoints,67066
ewc_port,wire_length_um,379578
