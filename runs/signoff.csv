name,figure,value
pdet,bench_idle_end_ns,1.21741e+06
pdet,bench_idle_start_ns,1.06741e+06
pdet,bench_load_end_ns,2.49174e+06
pdet,bench_load_start_ns,1.52521e+06
pdet,bench_search_permille,1000
pdet,cell_area_um2,763407
pdet,core_area_um2,2.10691e+06
pdet,die_area_um2,5.02208e+06
pdet,excepted_endpoints,1145
pdet,exceptions,31
pdet,hold_slack_ns,0.037434
pdet,max_delays_ns,148.68
pdet,multicycles,14
pdet,period_ns,8.68
pdet,power_mw,50.1896
pdet,setup_slack_ns,0.175937
pdet,synth_cells,41177
pdet,timed_endpoints,34254
pdet,wire_length_um,2.71572e+06
pdet_eco1,bench_idle_end_ns,1.21741e+06
pdet_eco1,bench_idle_start_ns,1.06741e+06
pdet_eco1,bench_load_end_ns,2.49174e+06
pdet_eco1,bench_load_start_ns,1.52521e+06
pdet_eco1,bench_search_permille,1000
pdet_eco1,cell_area_um2,790701
pdet_eco1,core_area_um2,2.10691e+06
pdet_eco1,die_area_um2,5.02208e+06
pdet_eco1,excepted_endpoints,1150
pdet_eco1,exceptions,31
pdet_eco1,hold_slack_ns,0.009668
pdet_eco1,max_delays_ns,148.68
pdet_eco1,multicycles,14
pdet_eco1,period_ns,8.68
pdet_eco1,power_mw,52.036
pdet_eco1,setup_slack_ns,0.141285
pdet_eco1,synth_cells,41200
pdet_eco1,timed_endpoints,34259
pdet_eco1,wire_length_um,2.74493e+06
pdet_eco2,bench_idle_end_ns,1.21741e+06
pdet_eco2,bench_idle_start_ns,1.06741e+06
pdet_eco2,bench_load_end_ns,2.49174e+06
pdet_eco2,bench_load_start_ns,1.52521e+06
pdet_eco2,bench_search_permille,1000
pdet_eco2,cell_area_um2,764907
pdet_eco2,core_area_um2,2.10691e+06
pdet_eco2,die_area_um2,5.02208e+06
pdet_eco2,excepted_endpoints,1150
pdet_eco2,exceptions,31
pdet_eco2,hold_slack_ns,0.028475
pdet_eco2,max_delays_ns,148.68
pdet_eco2,multicycles,14
pdet_eco2,period_ns,8.68
pdet_eco2,power_mw,45.9686
pdet_eco2,setup_slack_ns,0.157003
pdet_eco2,synth_cells,41200
pdet_eco2,timed_endpoints,34259
pdet_eco2,wire_length_um,2.75036e+06
pdet_eco3,bench_idle_end_ns,1.21741e+06
pdet_eco3,bench_idle_start_ns,1.06741e+06
pdet_eco3,bench_load_end_ns,2.49174e+06
pdet_eco3,bench_load_start_ns,1.52521e+06
pdet_eco3,bench_search_permille,1000
pdet_eco3,cell_area_um2,764907
pdet_eco3,core_area_um2,2.10691e+06
pdet_eco3,die_area_um2,5.02208e+06
pdet_eco3,excepted_endpoints,1150
pdet_eco3,exceptions,31
pdet_eco3,hold_slack_ns,0.028475
pdet_eco3,max_delays_ns,148.68
pdet_eco3,multicycles,14
pdet_eco3,period_ns,8.68
pdet_eco3,power_mw,45.9695
pdet_eco3,setup_slack_ns,0.157003
pdet_eco3,synth_cells,41195
pdet_eco3,timed_endpoints,34259
pdet_eco3,wire_length_um,2.75156e+06
pdet_lanes8,bench_idle_end_ns,1.21741e+06
pdet_lanes8,bench_idle_start_ns,1.06741e+06
pdet_lanes8,bench_load_end_ns,2.49425e+06
pdet_lanes8,bench_load_start_ns,1.52605e+06
pdet_lanes8,bench_search_permille,1000
pdet_lanes8,cell_area_um2,856576
pdet_lanes8,core_area_um2,2.28614e+06
pdet_lanes8,die_area_um2,5.14382e+06
pdet_lanes8,excepted_endpoints,1145
pdet_lanes8,exceptions,31
pdet_lanes8,hold_slack_ns,0.053211
pdet_lanes8,max_delays_ns,148.68
pdet_lanes8,multicycles,14
pdet_lanes8,period_ns,8.68
pdet_lanes8,power_mw,53.3393
pdet_lanes8,setup_slack_ns,0.161447
pdet_lanes8,synth_cells,46242
pdet_lanes8,timed_endpoints,36956
pdet_lanes8,wire_length_um,3.01888e+06
pdet_rel2,bench_idle_end_ns,1.21741e+06
pdet_rel2,bench_idle_start_ns,1.06741e+06
pdet_rel2,bench_load_end_ns,2.49174e+06
pdet_rel2,bench_load_start_ns,1.52521e+06
pdet_rel2,bench_search_permille,1000
pdet_rel2,cell_area_um2,775202
pdet_rel2,core_area_um2,2.10691e+06
pdet_rel2,die_area_um2,5.02208e+06
pdet_rel2,excepted_endpoints,1145
pdet_rel2,exceptions,31
pdet_rel2,hold_slack_ns,0.051313
pdet_rel2,max_delays_ns,148.68
pdet_rel2,multicycles,14
pdet_rel2,period_ns,8.68
pdet_rel2,power_mw,46.7022
pdet_rel2,setup_slack_ns,0.213682
pdet_rel2,synth_cells,41051
pdet_rel2,timed_endpoints,34739
pdet_rel2,wire_length_um,2.76653e+06
