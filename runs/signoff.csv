name,figure,value
elazig_nr,bench_burst_egress_gbps,400
elazig_nr,bench_egress_gbps,400
elazig_nr,cell_area_um2,20269.3
elazig_nr,core_area_um2,102683
elazig_nr,die_area_um2,103831
elazig_nr,excepted_endpoints,244
elazig_nr,exceptions,14
elazig_nr,hold_slack_ns,-0.088893
elazig_nr,max_delays_ns,0.94
elazig_nr,period_ns,0.941
elazig_nr,power_mw,235.443
elazig_nr,setup_slack_ns,-0.079115
elazig_nr,synth_cells,120884
elazig_nr,timed_endpoints,114981
elazig_nr,wire_length_um,1.17164e+06
nr_port,bench_egress_gbps,400
nr_port,bench_random_egress_gbps,369.506
nr_port,cell_area_um2,3188.51
nr_port,core_area_um2,5512.81
nr_port,die_area_um2,5857.72
nr_port,excepted_endpoints,490
nr_port,exceptions,17
nr_port,hold_slack_ns,0.019047
nr_port,max_delays_ns,0.94
nr_port,period_ns,0.941
nr_port,power_mw,6.86828
nr_port,setup_slack_ns,0.079706
nr_port,synth_cells,13100
nr_port,timed_endpoints,29449
nr_port,wire_length_um,95161.5
