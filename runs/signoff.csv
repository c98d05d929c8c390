name,figure,value
nr_port,bench_egress_gbps,400
nr_port,bench_random_egress_gbps,335.156
nr_port,cell_area_um2,3324.23
nr_port,core_area_um2,5068.53
nr_port,die_area_um2,5399.44
nr_port,excepted_endpoints,490
nr_port,exceptions,18
nr_port,hold_slack_ns,0.007721
nr_port,max_delays_ns,0.94
nr_port,period_ns,0.941
nr_port,power_mw,7.10761
nr_port,setup_slack_ns,0.103101
nr_port,synth_cells,13303
nr_port,timed_endpoints,29444
nr_port,wire_length_um,84828
