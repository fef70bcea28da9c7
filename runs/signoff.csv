name,figure,value
loggia_mdi,bench_cycles,18838
loggia_mdi,bench_latency_cycles,11
loggia_mdi,bench_lost_beats,0
loggia_mdi,bench_message_interval_cycles,2
loggia_mdi,cell_area_um2,13180.9
loggia_mdi,core_area_um2,40168.4
loggia_mdi,die_area_um2,44651.4
loggia_mdi,excepted_endpoints,1314
loggia_mdi,exceptions,17
loggia_mdi,hold_slack_ns,0.00783
loggia_mdi,max_delays_ns,0.94
loggia_mdi,period_ns,0.941
loggia_mdi,power_mw,68.0552
loggia_mdi,setup_slack_ns,0.038289
loggia_mdi,synth_cells,64533
loggia_mdi,timed_endpoints,86119
loggia_mdi,wire_length_um,599898
