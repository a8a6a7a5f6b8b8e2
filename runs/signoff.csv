name,figure,value
rob_bank,bench_bank_free_per_kcycle,963
rob_bank,bench_cycles,2343
rob_bank,cell_area_um2,2967.98
rob_bank,core_area_um2,5694.42
rob_bank,die_area_um2,5767.85
rob_bank,excepted_endpoints,0
rob_bank,exceptions,2
rob_bank,hold_slack_ns,0.009197
rob_bank,period_ns,0.8333
rob_bank,power_mw,24.6
rob_bank,setup_slack_ns,0.069416
rob_bank,synth_cells,17073
rob_bank,timed_endpoints,17036
rob_bank,wire_length_um,116094
