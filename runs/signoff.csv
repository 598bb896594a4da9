name,figure,value
seg_port,bench_cycles_per_cell,19.5459
seg_port,cell_area_um2,5865.53
seg_port,core_area_um2,10722.6
seg_port,die_area_um2,10963.9
seg_port,excepted_endpoints,1530
seg_port,exceptions,26
seg_port,hold_slack_ns,0.005556
seg_port,max_delays_ns,1
seg_port,multicycles,-1
seg_port,period_ns,1
seg_port,power_mw,7.71119
seg_port,setup_slack_ns,0.043658
seg_port,synth_cells,24603
seg_port,timed_endpoints,40972
seg_port,wire_length_um,168846
seg_top,bench_cycles_per_cell,19.5459
seg_top,cell_area_um2,6764.39
seg_top,core_area_um2,328714
seg_top,die_area_um2,331231
seg_top,excepted_endpoints,2248
seg_top,exceptions,12
seg_top,hold_slack_ns,0.005066
seg_top,max_delays_ns,1
seg_top,multicycles,-1
seg_top,period_ns,1
seg_top,power_mw,266.502
seg_top,setup_slack_ns,0.026819
seg_top,synth_cells,18490
seg_top,timed_endpoints,51760
seg_top,wire_length_um,2.36541e+06
seg_top_eco,bench_cycles_per_cell,19.5459
seg_top_eco,cell_area_um2,6856.64
seg_top_eco,core_area_um2,328714
seg_top_eco,die_area_um2,331231
seg_top_eco,excepted_endpoints,2248
seg_top_eco,exceptions,12
seg_top_eco,hold_slack_ns,0.005151
seg_top_eco,max_delays_ns,1
seg_top_eco,multicycles,-1
seg_top_eco,period_ns,1
seg_top_eco,power_mw,268.48
seg_top_eco,setup_slack_ns,0.024144
seg_top_eco,synth_cells,18511
seg_top_eco,timed_endpoints,51472
seg_top_eco,wire_length_um,2.3909e+06
