name,figure,value
loggia_mdi,cell_area_um2,11750.4
loggia_mdi,core_area_um2,38701.2
loggia_mdi,die_area_um2,43103.8
loggia_mdi,excepted_endpoints,4208
loggia_mdi,exceptions,18
loggia_mdi,hold_slack_ns,-0.188613
loggia_mdi,max_delays_ns,0.94
loggia_mdi,period_ns,0.941
loggia_mdi,setup_slack_ns,0.033294
loggia_mdi,synth_cells,59475
loggia_mdi,timed_endpoints,74686
loggia_mdi,wire_length_um,569332
