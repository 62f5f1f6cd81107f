name,figure,value
sfa,bench_subframe_cycles,848405
sfa,cell_area_um2,13595.7
sfa,core_area_um2,94289.4
sfa,die_area_um2,96983.8
sfa,excepted_endpoints,5642
sfa,exceptions,10
sfa,hold_slack_ns,0.001387
sfa,max_delays_ns,0.943
sfa,period_ns,0.943
sfa,power_mw,208.625
sfa,setup_slack_ns,0.035771
sfa,synth_cells,83563
sfa,timed_endpoints,64202
sfa,wire_length_um,1.07657e+06
