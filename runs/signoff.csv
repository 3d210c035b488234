name,figure,value
bev_bank,bench_bank_latency_spread,0
bev_bank,bench_cycles_per_cell,8
bev_bank,cell_area_um2,2062.41
bev_bank,core_area_um2,13695.9
bev_bank,die_area_um2,14206.8
bev_bank,excepted_endpoints,0
bev_bank,exceptions,4
bev_bank,hold_slack_ns,0.00356
bev_bank,period_ns,0.943
bev_bank,power_mw,27.8168
bev_bank,setup_slack_ns,0.028101
bev_bank,synth_cells,11964
bev_bank,timed_endpoints,7982
bev_bank,wire_length_um,119964
bev_gather,bench_bank_latency_spread,0
bev_gather,bench_cycles_per_cell,8
bev_gather,cell_area_um2,13166.9
bev_gather,core_area_um2,46911.2
bev_gather,die_area_um2,108712
bev_gather,excepted_endpoints,7150
bev_gather,exceptions,14
bev_gather,hold_slack_ns,0.003665
bev_gather,max_delays_ns,15.943
bev_gather,period_ns,0.943
bev_gather,power_mw,143.843
bev_gather,setup_slack_ns,0.0324
bev_gather,synth_cells,70120
bev_gather,timed_endpoints,62406
bev_gather,wire_length_um,812933
