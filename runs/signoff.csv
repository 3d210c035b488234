name,figure,value
bev_bank,bench_bank_latency_spread,0
bev_bank,bench_cycles_per_cell,8
bev_bank,cell_area_um2,2098.06
bev_bank,core_area_um2,13695.9
bev_bank,die_area_um2,14206.8
bev_bank,excepted_endpoints,0
bev_bank,exceptions,4
bev_bank,hold_slack_ns,0.007426
bev_bank,period_ns,0.943
bev_bank,power_mw,27.832
bev_bank,setup_slack_ns,0.029684
bev_bank,synth_cells,11964
bev_bank,timed_endpoints,8020
bev_bank,wire_length_um,115287
bev_gather,bench_bank_latency_spread,0
bev_gather,bench_cycles_per_cell,8
bev_gather,cell_area_um2,13275.3
bev_gather,core_area_um2,46911.2
bev_gather,die_area_um2,108712
bev_gather,excepted_endpoints,7150
bev_gather,exceptions,14
bev_gather,hold_slack_ns,0.004532
bev_gather,max_delays_ns,15.943
bev_gather,period_ns,0.943
bev_gather,power_mw,144.168
bev_gather,setup_slack_ns,0.045673
bev_gather,synth_cells,70106
bev_gather,timed_endpoints,62634
bev_gather,wire_length_um,808823
