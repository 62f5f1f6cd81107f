run,stage,lanes,wns_ps,tns_ps,hold_ss_ps,hold_ff_ps,overflow,drc,cell_area_um2,cells,slvt_pct,commit
001_first_synthesis,synthesis,1,-74,,,,,,11272,80468,,3fd27fa with RTL not yet committed
001_first_synthesis,synthesis,2,-64,,,,,,13958,99283,,3fd27fa with RTL not yet committed
001_first_synthesis,synthesis,3,20,,,,,,16683,119999,,3fd27fa with RTL not yet committed
002_first_placement,placement,2,-2.2,-4.3,22.5,-5.6,0.100,,16060,111372,13.4,3fd27fa with RTL not yet committed
002_first_placement,placement,1,-30.7,-231.4,29.9,-5.5,0.099,,13107,91313,11.9,3fd27fa with RTL not yet committed
003_committed_rtl,placement,1,9.7,0.0,20.7,-5.1,0.099,,13120,90646,11.2,f904978
004_clock_tree_and_routing,clock tree,1,11.0,0.0,14.6,6.5,,,13268,92033,11.8,f904978 with the flow not yet committed
004_clock_tree_and_routing,global route,1,10.1,0.0,19.7,8.2,0,,13365,93250,11.7,f904978 with the flow not yet committed
004_clock_tree_and_routing,final,1,14.9,0.0,20.7,8.6,0,0,13365,93250,11.7,f904978 with the flow not yet committed
005_rebuild_and_signoff,placement,1,13.9,0.0,29.4,-4.8,,,13034,90114,8.6,35352e1
005_rebuild_and_signoff,clock tree,1,19.1,0.0,15.3,5.5,,,13240,92092,9.4,35352e1
005_rebuild_and_signoff,global route,1,37.3,0.0,17.4,8.0,0,,13349,92896,14.1,35352e1
005_rebuild_and_signoff,final,1,45.9,0.0,16.4,5.9,0,0,13349,92896,14.1,35352e1
006_register_file_grid,final,1,20.8,0.0,17.8,5.7,0,0,13303,92826,10.5,672f162
006_register_file_grid,final after slew repair,1,21.5,0.0,18.1,5.9,0,0,13303,92827,10.5,2100634
008_clock_trunk,final (trial: repeater at each column),1,14.0,0.0,21.1,5.8,0,0,13533,95069,9.1,007be58 with the trunk under trial
008_clock_trunk,final (trial: feed repeater and split trunk),1,11.6,0.0,20.3,4.9,0,0,13494,94571,12.5,007be58
008_clock_trunk,final (trial: M8 and M9 grid),1,-3.6,-10.9,20.8,-0.2,0,0,13702,97166,12.3,29f2552
008_clock_trunk,placement,1,19.3,0.0,28.2,-3.9,,,13042,90236,9.6,5910f17
008_clock_trunk,clock tree,1,24.8,0.0,17.2,5.7,,,13256,91946,9.3,5910f17
008_clock_trunk,global route,1,27.8,0.0,20.0,6.5,0,,13444,94184,9.7,5910f17
008_clock_trunk,final,1,28.7,0.0,20.7,6.3,0,0,13444,94184,9.7,5910f17
009_netlist_freeze,final (trial: no feed repeater),1,24.8,0.0,20.3,6.4,0,0,13533.7,95274,8.7,ed7ba93 with the trunk under trial
009_netlist_freeze,placement,1,17.7,0.0,28.9,-3.7,,,13148.8,92018,10.0,3686320
009_netlist_freeze,clock tree,1,17.0,0.0,20.9,6.0,,,13347.2,93246,10.6,3686320
009_netlist_freeze,global route,1,20.3,0.0,20.4,6.8,0,,13595.7,95657,16.9,3686320
009_netlist_freeze,final,1,26.9,0.0,20.6,6.4,0,0,13595.7,95657,16.9,3686320
010_functional_eco,ECO final (trial: flag on chain 5),1,26.9,0.0,20.6,6.4,0,0,13617.6,95850,16.9,scripts of c58a724 with the flag on the nearest chain
010_functional_eco,ECO final,1,21.5,0.0,20.6,6.4,0,0,13613.7,95844,16.9,c58a724
013_power_recovery,final (trial: macro gates alone),1,8.6,0.0,23.0,8.4,0,0,13339.8,92772,11.3,5436c0a with the flow of dc24471
013_power_recovery,final (trial: all register gates before the tree fixes),1,20.5,0.0,25.8,10.1,0,0,13657.4,96053,4.2,697ff83 with the flow of 6c830f5
014_release_1_1_signoff,final,1,15.0,0.0,23.0,8.2,0,0,13386.0,92654,4.1,6d17a86
014_release_1_1_signoff,ECO final,1,18.6,0.0,23.0,8.2,0,0,13457.7,93425,4.7,6d17a86
014_release_1_1_signoff,ECO final (cone copy corrected),1,19.5,0.0,23.0,8.2,0,0,13472.4,93538,4.7,432b766
014_release_1_1_signoff,final (scan tail stage),1,15.0,0.0,23.0,8.2,0,0,13385.8,92651,4.1,290c5b4
014_release_1_1_signoff,ECO final (scan tail stage),1,19.7,0.0,23.0,8.2,0,0,13466.7,93514,4.7,290c5b4
015_spare_cells,final (spares held in place; route aim +20 ps),1,31.8,0.0,24.6,9.4,0,0,13588.2,94647,3.4,9aacb5e
015_spare_cells,final (route aim 0 ps; trial),1,15.5,0.0,24.8,9.6,0,0,,,4.9,9aacb5e with ROUTE_SETUP_MARGIN=0
015_spare_cells,final (route aim +10 ps; trial),1,25.6,0.0,24.6,9.4,0,0,,,4.5,9aacb5e with ROUTE_SETUP_MARGIN=10
015_spare_cells,final (trunk of finding H5; trial),1,27.5,0.0,25.7,9.4,0,0,13499.3,93626,4.0,740f303 from the placement of 36f5e96
016_release_1_2_signoff,final (first clean checkout),1,26.5,0.0,24.2,8.8,0,0,13534.9,94000,3.9,f727735
016_release_1_2_signoff,final,1,27.5,0.0,27.2,10.8,0,0,13482.8,93404,4.1,424a45d
016_release_1_2_signoff,ECO final,1,27.4,0.0,27.2,9.9,0,0,13573.4,94343,4.8,424a45d
016_release_1_2_signoff,metal final,1,-213.6,-313.1,27.2,9.8,0,0,13573.4,94343,4.8,424a45d
017_metal_closure_and_release,final,1,27.5,0.0,27.2,10.8,0,0,13482.8,93404,4.1,77c2ca6
017_metal_closure_and_release,ECO final,1,27.4,0.0,33.2,13.1,0,0,13579.1,94421,4.8,77c2ca6
017_metal_closure_and_release,metal final,1,27.4,0.0,33.2,13.2,0,0,13579.1,94421,4.8,77c2ca6
018_standard_cell_power,final,1,15.3,0.0,26.9,10.6,0,0,13482.8,93404,4.1,178bc25
018_standard_cell_power,ECO final,1,21.4,0.0,33.2,13.2,0,0,13625.2,94929,5.2,178bc25
018_standard_cell_power,metal final,1,21.4,0.0,33.2,13.1,0,0,13625.2,94929,5.2,178bc25
019_allocation_mend,final (first layout; BUFx4f balance pads),1,18.2,0.0,26.2,8.1,0,0,13487.9,93212,4.4,7796a36 and 8193e3a
019_allocation_mend,ECO final (first layout),1,18.1,0.0,34.8,8.1,0,0,13544.5,93794,5.0,7796a36
019_allocation_mend,metal final (first layout),1,15.9,0.0,34.8,8.1,0,0,13544.5,93794,5.0,7796a36
019_allocation_mend,final,1,8.3,0.0,23.7,9.3,0,0,13447.2,92976,5.0,fd58a93
019_allocation_mend,ECO final,1,8.5,0.0,35.0,9.0,0,0,13524.3,93832,5.8,fd58a93
019_allocation_mend,metal final,1,8.5,0.0,35.0,9.1,0,0,13524.3,93832,5.8,fd58a93
020_clock_repeater,final,1,15.0,0.0,23.6,9.3,0,0,13486.6,93445,4.6,944d9e3
020_clock_repeater,ECO final,1,16.8,0.0,35.7,12.8,0,0,13571.5,94416,5.6,944d9e3
020_clock_repeater,metal final,1,16.8,0.0,35.7,12.8,0,0,13571.5,94416,5.6,944d9e3
021_split_budget_level_step,final,1,1.0,0.0,25.9,8.7,0,0,13647.1,94874,4.8,227a5a2
021_split_budget_level_step,ECO final,1,0.9,0.0,34.2,9.5,0,0,13777.7,96353,6.1,227a5a2
021_split_budget_level_step,metal final,1,0.9,0.0,34.2,9.5,0,0,13777.7,96353,6.1,227a5a2
