name,figure,value
sfa,bench_subframe_cycles,848405
sfa,cell_area_um2,13385.8
sfa,core_area_um2,94289.4
sfa,die_area_um2,96983.8
sfa,excepted_endpoints,5690
sfa,exceptions,10
sfa,hold_slack_ns,0.00743
sfa,max_delays_ns,0.943
sfa,period_ns,0.943
sfa,power_mw,110.566
sfa,setup_slack_ns,0.020833
sfa,synth_cells,82475
sfa,timed_endpoints,64321
sfa,wire_length_um,1.05702e+06
sfa_eco,bench_subframe_cycles,848405
sfa_eco,cell_area_um2,13466.7
sfa_eco,core_area_um2,94289.4
sfa_eco,die_area_um2,96983.8
sfa_eco,eco_cells_changed,0
sfa_eco,excepted_endpoints,5702
sfa_eco,exceptions,10
sfa_eco,hold_slack_ns,0.005679
sfa_eco,max_delays_ns,0.943
sfa_eco,period_ns,0.943
sfa_eco,power_mw,110.616
sfa_eco,setup_slack_ns,0.028179
sfa_eco,synth_cells,81852
sfa_eco,timed_endpoints,64333
sfa_eco,wire_length_um,1.06353e+06
