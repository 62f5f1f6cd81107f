name,figure,value
sfa,bench_subframe_cycles,848152
sfa,cell_area_um2,13486.6
sfa,core_area_um2,94289.4
sfa,die_area_um2,96983.8
sfa,excepted_endpoints,5460
sfa,exceptions,10
sfa,hold_slack_ns,0.008952
sfa,max_delays_ns,0.943
sfa,period_ns,0.943
sfa,power_mw,111.144
sfa,setup_slack_ns,0.023416
sfa,synth_cells,81355
sfa,timed_endpoints,64628
sfa,wire_length_um,1.0665e+06
sfa_eco,bench_subframe_cycles,848152
sfa_eco,cell_area_um2,13571.5
sfa_eco,core_area_um2,94289.4
sfa_eco,die_area_um2,96983.8
sfa_eco,eco_cells_changed,0
sfa_eco,excepted_endpoints,5472
sfa_eco,exceptions,10
sfa_eco,hold_slack_ns,0.014165
sfa_eco,max_delays_ns,0.943
sfa_eco,period_ns,0.943
sfa_eco,power_mw,111.19
sfa_eco,setup_slack_ns,0.024123
sfa_eco,synth_cells,82014
sfa_eco,timed_endpoints,64640
sfa_eco,wire_length_um,1.074e+06
sfa_metal,bench_subframe_cycles,848152
sfa_metal,cell_area_um2,13571.5
sfa_metal,core_area_um2,94289.4
sfa_metal,die_area_um2,96983.8
sfa_metal,excepted_endpoints,5484
sfa_metal,exceptions,10
sfa_metal,hold_slack_ns,0.014034
sfa_metal,max_delays_ns,0.943
sfa_metal,period_ns,0.943
sfa_metal,power_mw,111.191
sfa_metal,setup_slack_ns,0.024123
sfa_metal,synth_cells,81893
sfa_metal,timed_endpoints,64648
sfa_metal,wire_length_um,1.07547e+06
