name,figure,value
omolon_l1i,bench_cycles,3765
omolon_l1i,bench_fetch_blocks_per_kcycle,1000
omolon_l1i,bench_hit_latency_cycles,3
omolon_l1i,bench_snoop_ack_cycles,3
omolon_l1i,bench_snoop_lookups_per_kcycle,1000
omolon_l1i,bench_workload_end_ns,3787
omolon_l1i,bench_workload_start_ns,1435
omolon_l1i,cell_area_um2,7421.45
omolon_l1i,core_area_um2,38996
omolon_l1i,die_area_um2,40739.1
omolon_l1i,excepted_endpoints,0
omolon_l1i,exceptions,2
omolon_l1i,hold_slack_ns,0.008786
omolon_l1i,period_ns,1.176
omolon_l1i,power_mw,62.571
omolon_l1i,setup_slack_ns,0.015711
omolon_l1i,synth_cells,50877
omolon_l1i,timed_endpoints,34808
omolon_l1i,wire_length_um,593991
omolon_l1i-eco,bench_cycles,3765
omolon_l1i-eco,bench_fetch_blocks_per_kcycle,1000
omolon_l1i-eco,bench_hit_latency_cycles,3
omolon_l1i-eco,bench_snoop_ack_cycles,3
omolon_l1i-eco,bench_snoop_lookups_per_kcycle,1000
omolon_l1i-eco,bench_workload_end_ns,3787
omolon_l1i-eco,bench_workload_start_ns,1435
omolon_l1i-eco,cell_area_um2,7470.78
omolon_l1i-eco,core_area_um2,38996
omolon_l1i-eco,die_area_um2,40739.1
omolon_l1i-eco,excepted_endpoints,0
omolon_l1i-eco,exceptions,1
omolon_l1i-eco,hold_slack_ns,0.006044
omolon_l1i-eco,period_ns,1.176
omolon_l1i-eco,power_mw,62.7224
omolon_l1i-eco,setup_slack_ns,0.010031
omolon_l1i-eco,synth_cells,51438
omolon_l1i-eco,timed_endpoints,42654
omolon_l1i-eco,wire_length_um,604565
omolon_l1i_1ghz,bench_cycles,3765
omolon_l1i_1ghz,bench_fetch_blocks_per_kcycle,1000
omolon_l1i_1ghz,bench_hit_latency_cycles,3
omolon_l1i_1ghz,bench_snoop_ack_cycles,3
omolon_l1i_1ghz,bench_snoop_lookups_per_kcycle,1000
omolon_l1i_1ghz,bench_workload_end_ns,3220
omolon_l1i_1ghz,bench_workload_start_ns,1220
omolon_l1i_1ghz,cell_area_um2,7490.31
omolon_l1i_1ghz,core_area_um2,38996
omolon_l1i_1ghz,die_area_um2,40739.1
omolon_l1i_1ghz,excepted_endpoints,0
omolon_l1i_1ghz,exceptions,1
omolon_l1i_1ghz,hold_slack_ns,0.004525
omolon_l1i_1ghz,period_ns,1
omolon_l1i_1ghz,power_mw,74.0206
omolon_l1i_1ghz,setup_slack_ns,0.011924
omolon_l1i_1ghz,synth_cells,51159
omolon_l1i_1ghz,timed_endpoints,42684
omolon_l1i_1ghz,wire_length_um,603906
