name,figure,value
kemi_fre,bench_packets_per_cycle,1
kemi_fre,cell_area_um2,7620.75
kemi_fre,core_area_um2,95512.8
kemi_fre,die_area_um2,99137
kemi_fre,excepted_endpoints,0
kemi_fre,exceptions,2
kemi_fre,hold_slack_ns,0.002578
kemi_fre,period_ns,0.941
kemi_fre,power_mw,669.841
kemi_fre,setup_slack_ns,0.008365
kemi_fre,synth_cells,36274
kemi_fre,timed_endpoints,45638
kemi_fre,wire_length_um,503753
kemi_fre_eco,bench_packets_per_cycle,1
kemi_fre_eco,cell_area_um2,7625.72
kemi_fre_eco,core_area_um2,95512.8
kemi_fre_eco,die_area_um2,99137
kemi_fre_eco,excepted_endpoints,0
kemi_fre_eco,exceptions,2
kemi_fre_eco,hold_slack_ns,0.002578
kemi_fre_eco,period_ns,0.941
kemi_fre_eco,power_mw,669.85
kemi_fre_eco,setup_slack_ns,0.01082
kemi_fre_eco,synth_cells,36753
kemi_fre_eco,timed_endpoints,45638
kemi_fre_eco,wire_length_um,504110
kemi_way,bench_packets_per_cycle,1
kemi_way,cell_area_um2,2961.71
kemi_way,core_area_um2,8814.66
kemi_way,die_area_um2,9251.36
kemi_way,excepted_endpoints,0
kemi_way,exceptions,1
kemi_way,hold_slack_ns,0.004952
kemi_way,period_ns,0.941
kemi_way,power_mw,81.9398
kemi_way,setup_slack_ns,0.012332
kemi_way,synth_cells,15959
kemi_way,timed_endpoints,17436
kemi_way,wire_length_um,211869
