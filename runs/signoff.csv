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
cpr_tile_fast,bench_cycles,2569
cpr_tile_fast,cell_area_um2,4362.7
cpr_tile_fast,core_area_um2,6219.22
cpr_tile_fast,die_area_um2,6617.31
cpr_tile_fast,excepted_endpoints,390
cpr_tile_fast,exceptions,14
cpr_tile_fast,hold_slack_ns,0.007833
cpr_tile_fast,max_delays_ns,11.8172
cpr_tile_fast,period_ns,0.888
cpr_tile_fast,power_mw,17.3006
cpr_tile_fast,setup_slack_ns,0.000368
cpr_tile_fast,synth_cells,28793
cpr_tile_fast,timed_endpoints,14962
cpr_tile_fast,wire_length_um,123054
cpr_tile_lp,bench_cycles,2565
cpr_tile_lp,cell_area_um2,4181.41
cpr_tile_lp,core_area_um2,6219.22
cpr_tile_lp,die_area_um2,6617.31
cpr_tile_lp,excepted_endpoints,390
cpr_tile_lp,exceptions,14
cpr_tile_lp,hold_slack_ns,0.006478
cpr_tile_lp,max_delays_ns,11.9306
cpr_tile_lp,period_ns,0.941
cpr_tile_lp,power_mw,15.8511
cpr_tile_lp,setup_slack_ns,0.002561
cpr_tile_lp,synth_cells,26932
cpr_tile_lp,timed_endpoints,14960
cpr_tile_lp,wire_length_um,121664
isabela_cpr,bench_cycles,2999
isabela_cpr,bench_latency_cycles,20
isabela_cpr,bench_symbols_per_cycle,128
isabela_cpr,cell_area_um2,2373.29
isabela_cpr,core_area_um2,137277
isabela_cpr,die_area_um2,142058
isabela_cpr,excepted_endpoints,2128
isabela_cpr,exceptions,22
isabela_cpr,hold_slack_ns,0.007184
isabela_cpr,max_delays_ns,5.941
isabela_cpr,period_ns,0.941
isabela_cpr,power_mw,290.822
isabela_cpr,setup_slack_ns,0.058778
isabela_cpr,synth_cells,8491
isabela_cpr,throughput_gbd,136.026
isabela_cpr,timed_endpoints,29092
isabela_cpr,wire_length_um,185665
isabela_cpr_eco,bench_cycles,2999
isabela_cpr_eco,bench_latency_cycles,20
isabela_cpr_eco,bench_symbols_per_cycle,128
isabela_cpr_eco,cell_area_um2,2431.62
isabela_cpr_eco,core_area_um2,137277
isabela_cpr_eco,die_area_um2,142058
isabela_cpr_eco,excepted_endpoints,2144
isabela_cpr_eco,exceptions,22
isabela_cpr_eco,hold_slack_ns,0.004916
isabela_cpr_eco,max_delays_ns,5.941
isabela_cpr_eco,period_ns,0.941
isabela_cpr_eco,power_mw,290.835
isabela_cpr_eco,setup_slack_ns,0.036861
isabela_cpr_eco,synth_cells,8736
isabela_cpr_eco,throughput_gbd,136.026
isabela_cpr_eco,timed_endpoints,29264
isabela_cpr_eco,wire_length_um,190089
isabela_cpr_fast,bench_cycles,3019
isabela_cpr_fast,bench_latency_cycles,20
isabela_cpr_fast,bench_symbols_per_cycle,128
isabela_cpr_fast,cell_area_um2,2227.34
isabela_cpr_fast,core_area_um2,137277
isabela_cpr_fast,die_area_um2,142058
isabela_cpr_fast,excepted_endpoints,2144
isabela_cpr_fast,exceptions,22
isabela_cpr_fast,hold_slack_ns,0.01113
isabela_cpr_fast,max_delays_ns,5.888
isabela_cpr_fast,period_ns,0.888
isabela_cpr_fast,power_mw,281.104
isabela_cpr_fast,setup_slack_ns,0.076726
isabela_cpr_fast,synth_cells,8848
isabela_cpr_fast,throughput_gbd,144.144
isabela_cpr_fast,timed_endpoints,29264
isabela_cpr_fast,wire_length_um,192419
isabela_cpr_lp,bench_cycles,2999
isabela_cpr_lp,bench_latency_cycles,20
isabela_cpr_lp,bench_symbols_per_cycle,128
isabela_cpr_lp,cell_area_um2,2304.68
isabela_cpr_lp,core_area_um2,137277
isabela_cpr_lp,die_area_um2,142058
isabela_cpr_lp,excepted_endpoints,2144
isabela_cpr_lp,exceptions,22
isabela_cpr_lp,hold_slack_ns,0.008254
isabela_cpr_lp,max_delays_ns,5.941
isabela_cpr_lp,period_ns,0.941
isabela_cpr_lp,power_mw,257.664
isabela_cpr_lp,setup_slack_ns,0.046464
isabela_cpr_lp,synth_cells,8769
isabela_cpr_lp,throughput_gbd,136.026
isabela_cpr_lp,timed_endpoints,29264
isabela_cpr_lp,wire_length_um,187225
