name,figure,value
lka,bench_cycles_per_block,184
lka,bench_frame_fill_cycles,1927
lka,bench_row_change_cycles,224
lka,cell_area_um2,17687.4
lka,core_area_um2,47559.3
lka,die_area_um2,49470.3
lka,excepted_endpoints,416
lka,exceptions,11
lka,frame_cycles_8k,2.39086e+07
lka,hold_slack_ns,0.004814
lka,max_delays_ns,0.67
lka,period_ns,0.67
lka,power_mw,195.614
lka,setup_slack_ns,0.01152
lka,synth_cells,95181
lka,timed_endpoints,100896
lka,wire_length_um,768128
lka-eco,bench_cycles_per_block,184
lka-eco,bench_frame_fill_cycles,1927
lka-eco,bench_row_change_cycles,224
lka-eco,cell_area_um2,17570.7
lka-eco,core_area_um2,47559.3
lka-eco,die_area_um2,49470.3
lka-eco,excepted_endpoints,434
lka-eco,exceptions,11
lka-eco,frame_cycles_8k,2.39086e+07
lka-eco,hold_slack_ns,0.004801
lka-eco,max_delays_ns,0.67
lka-eco,period_ns,0.67
lka-eco,power_mw,194.893
lka-eco,setup_slack_ns,0.011744
lka-eco,synth_cells,95083
lka-eco,timed_endpoints,100888
lka-eco,wire_length_um,791648
lka4,bench_cycles_per_block,312
lka4,bench_frame_fill_cycles,2055
lka4,bench_row_change_cycles,136
lka4,cell_area_um2,12916.1
lka4,core_area_um2,40609.4
lka4,die_area_um2,42376.7
lka4,excepted_endpoints,416
lka4,exceptions,11
lka4,frame_cycles_4k120,1.01291e+07
lka4,frame_cycles_8k30,4.04738e+07
lka4,hold_slack_ns,0.007025
lka4,max_delays_ns,0.67
lka4,period_ns,0.67
lka4,power_mw,177.889
lka4,setup_slack_ns,0.012337
lka4,synth_cells,67490
lka4,timed_endpoints,79926
lka4,wire_length_um,609475
