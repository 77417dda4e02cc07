name,figure,value
cpr_tile,bench_cycles,2565
cpr_tile,cell_area_um2,3937.34
cpr_tile,core_area_um2,6219.22
cpr_tile,die_area_um2,6617.31
cpr_tile,excepted_endpoints,390
cpr_tile,exceptions,14
cpr_tile,hold_slack_ns,0.008503
cpr_tile,max_delays_ns,11.9353
cpr_tile,period_ns,0.941
cpr_tile,power_mw,17.8436
cpr_tile,setup_slack_ns,0.003109
cpr_tile,synth_cells,25481
cpr_tile,timed_endpoints,14628
cpr_tile,wire_length_um,115542
