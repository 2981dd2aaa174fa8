name,figure,value
mlse_tile,bench_symbols_per_cycle,16
mlse_tile,cell_area_um2,2616.07
mlse_tile,core_area_um2,3913.27
mlse_tile,die_area_um2,4192.16
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.0112
mlse_tile,period_ns,1.136
mlse_tile,power_mw,6.57269
mlse_tile,setup_slack_ns,0.046174
mlse_tile,synth_cells,14880
mlse_tile,timed_endpoints,14491
mlse_tile,wire_length_um,105437
