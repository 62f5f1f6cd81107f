name,figure,value
sfa,bench_subframe_cycles,848152
sfa,cell_area_um2,13647.1
sfa,core_area_um2,94289.4
sfa,die_area_um2,96983.8
sfa,excepted_endpoints,5442
sfa,exceptions,10
sfa,hold_slack_ns,0.009238
sfa,max_delays_ns,0.943
sfa,period_ns,0.943
sfa,power_mw,111.041
sfa,setup_slack_ns,0.01946
sfa,synth_cells,83150
sfa,timed_endpoints,64796
sfa,wire_length_um,1.12056e+06
sfa_eco,bench_subframe_cycles,848152
sfa_eco,cell_area_um2,13777.7
sfa_eco,core_area_um2,94289.4
sfa_eco,die_area_um2,96983.8
sfa_eco,eco_cells_changed,0
sfa_eco,excepted_endpoints,5454
sfa_eco,exceptions,10
sfa_eco,hold_slack_ns,0.009653
sfa_eco,max_delays_ns,0.943
sfa_eco,period_ns,0.943
sfa_eco,power_mw,111.116
sfa_eco,setup_slack_ns,0.026063
sfa_eco,synth_cells,83764
sfa_eco,timed_endpoints,64808
sfa_eco,wire_length_um,1.13565e+06
sfa_metal,bench_subframe_cycles,848152
sfa_metal,cell_area_um2,13777.7
sfa_metal,core_area_um2,94289.4
sfa_metal,die_area_um2,96983.8
sfa_metal,excepted_endpoints,5466
sfa_metal,exceptions,10
sfa_metal,hold_slack_ns,0.009549
sfa_metal,max_delays_ns,0.943
sfa_metal,period_ns,0.943
sfa_metal,power_mw,111.116
sfa_metal,setup_slack_ns,0.026063
sfa_metal,synth_cells,84003
sfa_metal,timed_endpoints,64816
sfa_metal,wire_length_um,1.13667e+06
