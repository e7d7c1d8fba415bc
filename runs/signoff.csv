name,figure,value
kemi_fre,bench_packets_per_cycle,1
kemi_fre,cell_area_um2,7658.77
kemi_fre,core_area_um2,95512.8
kemi_fre,die_area_um2,99137
kemi_fre,excepted_endpoints,0
kemi_fre,exceptions,1
kemi_fre,hold_slack_ns,0.000279
kemi_fre,period_ns,0.941
kemi_fre,power_mw,438.077
kemi_fre,setup_slack_ns,0.017388
kemi_fre,synth_cells,36274
kemi_fre,timed_endpoints,55344
kemi_fre,wire_length_um,509970
kemi_fre_eco,bench_packets_per_cycle,1
kemi_fre_eco,cell_area_um2,7663.89
kemi_fre_eco,core_area_um2,95512.8
kemi_fre_eco,die_area_um2,99137
kemi_fre_eco,excepted_endpoints,0
kemi_fre_eco,exceptions,1
kemi_fre_eco,hold_slack_ns,0.000204
kemi_fre_eco,period_ns,0.941
kemi_fre_eco,power_mw,438.085
kemi_fre_eco,setup_slack_ns,0.017388
kemi_fre_eco,synth_cells,36753
kemi_fre_eco,timed_endpoints,55344
kemi_fre_eco,wire_length_um,510262
kemi_way,bench_packets_per_cycle,1
kemi_way,cell_area_um2,2929.57
kemi_way,core_area_um2,8814.66
kemi_way,die_area_um2,9251.36
kemi_way,excepted_endpoints,0
kemi_way,exceptions,1
kemi_way,hold_slack_ns,0.003685
kemi_way,period_ns,0.941
kemi_way,power_mw,53.0184
kemi_way,setup_slack_ns,0.01086
kemi_way,synth_cells,15963
kemi_way,timed_endpoints,21329
kemi_way,wire_length_um,200936
