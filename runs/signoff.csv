name,figure,value
loggia_mdi,bench_cycles,18838
loggia_mdi,bench_latency_cycles,11
loggia_mdi,bench_lost_beats,0
loggia_mdi,bench_message_interval_cycles,2
loggia_mdi,cell_area_um2,13235.5
loggia_mdi,core_area_um2,40168.4
loggia_mdi,die_area_um2,44651.4
loggia_mdi,excepted_endpoints,1314
loggia_mdi,exceptions,17
loggia_mdi,hold_slack_ns,0.005353
loggia_mdi,max_delays_ns,0.94
loggia_mdi,period_ns,0.941
loggia_mdi,power_mw,68.4085
loggia_mdi,setup_slack_ns,0.01568
loggia_mdi,synth_cells,65813
loggia_mdi,timed_endpoints,86355
loggia_mdi,wire_length_um,639102
loggia_mdi_1250,bench_cycles,20992
loggia_mdi_1250,bench_latency_cycles,11
loggia_mdi_1250,bench_lost_beats,0
loggia_mdi_1250,bench_message_interval_cycles,2
loggia_mdi_1250,cell_area_um2,13312.3
loggia_mdi_1250,core_area_um2,40168.4
loggia_mdi_1250,die_area_um2,44651.4
loggia_mdi_1250,excepted_endpoints,1314
loggia_mdi_1250,exceptions,17
loggia_mdi_1250,hold_slack_ns,0.006139
loggia_mdi_1250,max_delays_ns,0.8
loggia_mdi_1250,period_ns,0.8
loggia_mdi_1250,power_mw,80.2936
loggia_mdi_1250,setup_slack_ns,0.034483
loggia_mdi_1250,synth_cells,66253
loggia_mdi_1250,timed_endpoints,86355
loggia_mdi_1250,wire_length_um,648874
loggia_mdi_1250_eco1,bench_cycles,20992
loggia_mdi_1250_eco1,bench_latency_cycles,11
loggia_mdi_1250_eco1,bench_lost_beats,0
loggia_mdi_1250_eco1,bench_message_interval_cycles,2
loggia_mdi_1250_eco1,cell_area_um2,13275.2
loggia_mdi_1250_eco1,core_area_um2,40168.4
loggia_mdi_1250_eco1,die_area_um2,44651.4
loggia_mdi_1250_eco1,excepted_endpoints,1314
loggia_mdi_1250_eco1,exceptions,17
loggia_mdi_1250_eco1,hold_slack_ns,0.003378
loggia_mdi_1250_eco1,max_delays_ns,0.8
loggia_mdi_1250_eco1,period_ns,0.8
loggia_mdi_1250_eco1,power_mw,79.9997
loggia_mdi_1250_eco1,setup_slack_ns,0.019589
loggia_mdi_1250_eco1,synth_cells,64511
loggia_mdi_1250_eco1,timed_endpoints,86123
loggia_mdi_1250_eco1,wire_length_um,612113
loggia_mdi_eco1,bench_cycles,18838
loggia_mdi_eco1,bench_latency_cycles,11
loggia_mdi_eco1,bench_lost_beats,0
loggia_mdi_eco1,bench_message_interval_cycles,2
loggia_mdi_eco1,cell_area_um2,13230.4
loggia_mdi_eco1,core_area_um2,40168.4
loggia_mdi_eco1,die_area_um2,44651.4
loggia_mdi_eco1,excepted_endpoints,1314
loggia_mdi_eco1,exceptions,17
loggia_mdi_eco1,hold_slack_ns,0.006699
loggia_mdi_eco1,max_delays_ns,0.94
loggia_mdi_eco1,period_ns,0.941
loggia_mdi_eco1,power_mw,68.1128
loggia_mdi_eco1,setup_slack_ns,0.009574
loggia_mdi_eco1,synth_cells,64579
loggia_mdi_eco1,timed_endpoints,86123
loggia_mdi_eco1,wire_length_um,601589
loggia_mdi_q16,bench_cycles,19973
loggia_mdi_q16,bench_latency_cycles,11
loggia_mdi_q16,bench_lost_beats,0
loggia_mdi_q16,bench_message_interval_cycles,2
loggia_mdi_q16,cell_area_um2,14098.3
loggia_mdi_q16,core_area_um2,42147.5
loggia_mdi_q16,die_area_um2,46736.7
loggia_mdi_q16,excepted_endpoints,1314
loggia_mdi_q16,exceptions,17
loggia_mdi_q16,hold_slack_ns,0.001706
loggia_mdi_q16,max_delays_ns,0.94
loggia_mdi_q16,period_ns,0.941
loggia_mdi_q16,power_mw,69.2841
loggia_mdi_q16,setup_slack_ns,0.010574
loggia_mdi_q16,synth_cells,69737
loggia_mdi_q16,timed_endpoints,89915
loggia_mdi_q16,wire_length_um,659576
