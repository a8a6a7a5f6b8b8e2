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
rob_bank_1250,bench_bank_free_per_kcycle,963
rob_bank_1250,bench_cycles,2343
rob_bank_1250,cell_area_um2,2967.98
rob_bank_1250,core_area_um2,5694.42
rob_bank_1250,die_area_um2,5767.85
rob_bank_1250,excepted_endpoints,0
rob_bank_1250,exceptions,2
rob_bank_1250,hold_slack_ns,0.009197
rob_bank_1250,period_ns,0.8
rob_bank_1250,power_mw,25.4619
rob_bank_1250,setup_slack_ns,0.036116
rob_bank_1250,synth_cells,17073
rob_bank_1250,timed_endpoints,17036
rob_bank_1250,wire_length_um,116094
rob_bank_1300,bench_bank_free_per_kcycle,963
rob_bank_1300,bench_cycles,2343
rob_bank_1300,cell_area_um2,2970.78
rob_bank_1300,core_area_um2,5694.42
rob_bank_1300,die_area_um2,5767.85
rob_bank_1300,excepted_endpoints,0
rob_bank_1300,exceptions,2
rob_bank_1300,hold_slack_ns,0.009234
rob_bank_1300,period_ns,0.7692
rob_bank_1300,power_mw,19.1395
rob_bank_1300,setup_slack_ns,0.020605
rob_bank_1300,synth_cells,16922
rob_bank_1300,timed_endpoints,17044
rob_bank_1300,wire_length_um,116171
rob_bank_gated,bench_bank_free_per_kcycle,963
rob_bank_gated,bench_cycles,2343
rob_bank_gated,cell_area_um2,2970.78
rob_bank_gated,core_area_um2,5694.42
rob_bank_gated,die_area_um2,5767.85
rob_bank_gated,excepted_endpoints,0
rob_bank_gated,exceptions,2
rob_bank_gated,hold_slack_ns,0.009234
rob_bank_gated,period_ns,0.8333
rob_bank_gated,power_mw,18.0017
rob_bank_gated,setup_slack_ns,0.069225
rob_bank_gated,synth_cells,17021
rob_bank_gated,timed_endpoints,17044
rob_bank_gated,wire_length_um,116172
rob_bank_gated_1250,bench_bank_free_per_kcycle,963
rob_bank_gated_1250,bench_cycles,2343
rob_bank_gated_1250,cell_area_um2,2970.78
rob_bank_gated_1250,core_area_um2,5694.42
rob_bank_gated_1250,die_area_um2,5767.85
rob_bank_gated_1250,excepted_endpoints,0
rob_bank_gated_1250,exceptions,2
rob_bank_gated_1250,hold_slack_ns,0.009234
rob_bank_gated_1250,period_ns,0.8
rob_bank_gated_1250,power_mw,18.5831
rob_bank_gated_1250,setup_slack_ns,0.035925
rob_bank_gated_1250,synth_cells,17021
rob_bank_gated_1250,timed_endpoints,17044
rob_bank_gated_1250,wire_length_um,116172
rob_top,bench_cycles,3543
rob_top,bench_dispatch_per_kcycle,7948
rob_top,bench_free_per_kcycle,7940
rob_top,bench_resolve_to_free_cycles,8
rob_top,cell_area_um2,11550.7
rob_top,core_area_um2,83371.9
rob_top,die_area_um2,83656.1
rob_top,excepted_endpoints,88
rob_top,exceptions,10
rob_top,hold_slack_ns,0.008589
rob_top,max_delays_ns,0.8
rob_top,period_ns,0.8333
rob_top,power_mw,226.655
rob_top,setup_slack_ns,0.008261
rob_top,synth_cells,65343
rob_top,timed_endpoints,37110
rob_top,wire_length_um,976243
rob_top_1250,bench_cycles,3543
rob_top_1250,bench_dispatch_per_kcycle,7948
rob_top_1250,bench_free_per_kcycle,7940
rob_top_1250,bench_resolve_to_free_cycles,8
rob_top_1250,cell_area_um2,11558
rob_top_1250,core_area_um2,83371.9
rob_top_1250,die_area_um2,83656.1
rob_top_1250,excepted_endpoints,88
rob_top_1250,exceptions,10
rob_top_1250,hold_slack_ns,0.008589
rob_top_1250,max_delays_ns,0.8
rob_top_1250,period_ns,0.8
rob_top_1250,power_mw,234.83
rob_top_1250,setup_slack_ns,0.004387
rob_top_1250,synth_cells,65343
rob_top_1250,timed_endpoints,37110
rob_top_1250,wire_length_um,975498
rob_top_1300,bench_cycles,3543
rob_top_1300,bench_dispatch_per_kcycle,7948
rob_top_1300,bench_free_per_kcycle,7940
rob_top_1300,bench_resolve_to_free_cycles,8
rob_top_1300,cell_area_um2,11570.3
rob_top_1300,core_area_um2,83371.9
rob_top_1300,die_area_um2,83656.1
rob_top_1300,excepted_endpoints,88
rob_top_1300,exceptions,10
rob_top_1300,hold_slack_ns,0.000162
rob_top_1300,max_delays_ns,0.7692
rob_top_1300,period_ns,0.7692
rob_top_1300,power_mw,184.937
rob_top_1300,setup_slack_ns,0.007036
rob_top_1300,synth_cells,65416
rob_top_1300,timed_endpoints,37110
rob_top_1300,wire_length_um,978743
rob_top_gated,bench_cycles,3543
rob_top_gated,bench_dispatch_per_kcycle,7948
rob_top_gated,bench_free_per_kcycle,7940
rob_top_gated,bench_resolve_to_free_cycles,8
rob_top_gated,cell_area_um2,11263.3
rob_top_gated,core_area_um2,83371.9
rob_top_gated,die_area_um2,83656.1
rob_top_gated,excepted_endpoints,88
rob_top_gated,exceptions,10
rob_top_gated,hold_slack_ns,0.009088
rob_top_gated,max_delays_ns,0.8
rob_top_gated,period_ns,0.8333
rob_top_gated,power_mw,172.632
rob_top_gated,setup_slack_ns,0.011597
rob_top_gated,synth_cells,64593
rob_top_gated,timed_endpoints,37110
rob_top_gated,wire_length_um,958779
rob_top_gated_1250,bench_cycles,3543
rob_top_gated_1250,bench_dispatch_per_kcycle,7948
rob_top_gated_1250,bench_free_per_kcycle,7940
rob_top_gated_1250,bench_resolve_to_free_cycles,8
rob_top_gated_1250,cell_area_um2,11264.1
rob_top_gated_1250,core_area_um2,83371.9
rob_top_gated_1250,die_area_um2,83656.1
rob_top_gated_1250,excepted_endpoints,88
rob_top_gated_1250,exceptions,10
rob_top_gated_1250,hold_slack_ns,0.009087
rob_top_gated_1250,max_delays_ns,0.8
rob_top_gated_1250,period_ns,0.8
rob_top_gated_1250,power_mw,178.724
rob_top_gated_1250,setup_slack_ns,0.002292
rob_top_gated_1250,synth_cells,64593
rob_top_gated_1250,timed_endpoints,37110
rob_top_gated_1250,wire_length_um,958729
