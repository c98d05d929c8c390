name,figure,value
nr_port,bench_egress_gbps,400
nr_port,bench_random_egress_gbps,338.037
nr_port,cell_area_um2,3209.09
nr_port,core_area_um2,5538.36
nr_port,die_area_um2,5884.08
nr_port,excepted_endpoints,490
nr_port,exceptions,18
nr_port,hold_slack_ns,0.019324
nr_port,max_delays_ns,0.94
nr_port,period_ns,0.941
nr_port,power_mw,6.88954
nr_port,setup_slack_ns,0.088184
nr_port,synth_cells,13303
nr_port,timed_endpoints,29444
nr_port,wire_length_um,95948.6
