name,figure,value
sfa,bench_subframe_cycles,848405
sfa,cell_area_um2,13482.8
sfa,core_area_um2,94289.4
sfa,die_area_um2,96983.8
sfa,excepted_endpoints,5690
sfa,exceptions,10
sfa,hold_slack_ns,0.009893
sfa,max_delays_ns,0.943
sfa,period_ns,0.943
sfa,power_mw,111.139
sfa,setup_slack_ns,0.026084
sfa,synth_cells,82475
sfa,timed_endpoints,64661
sfa,wire_length_um,1.05862e+06
sfa_eco,bench_subframe_cycles,848405
sfa_eco,cell_area_um2,13625.2
sfa_eco,core_area_um2,94289.4
sfa_eco,die_area_um2,96983.8
sfa_eco,eco_cells_changed,0
sfa_eco,excepted_endpoints,5702
sfa_eco,exceptions,10
sfa_eco,hold_slack_ns,0.008566
sfa_eco,max_delays_ns,0.943
sfa_eco,period_ns,0.943
sfa_eco,power_mw,111.215
sfa_eco,setup_slack_ns,0.02802
sfa_eco,synth_cells,81852
sfa_eco,timed_endpoints,64673
sfa_eco,wire_length_um,1.0698e+06
sfa_metal,bench_subframe_cycles,848405
sfa_metal,cell_area_um2,13625.2
sfa_metal,core_area_um2,94289.4
sfa_metal,die_area_um2,96983.8
sfa_metal,excepted_endpoints,5714
sfa_metal,exceptions,10
sfa_metal,hold_slack_ns,0.008546
sfa_metal,max_delays_ns,0.943
sfa_metal,period_ns,0.943
sfa_metal,power_mw,111.216
sfa_metal,setup_slack_ns,0.02802
sfa_metal,synth_cells,82374
sfa_metal,timed_endpoints,64681
sfa_metal,wire_length_um,1.07074e+06
