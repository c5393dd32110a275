name,figure,value
inveruno_cfa,bench_cycles,2145
inveruno_cfa,bench_fill_gbps,14.4
inveruno_cfa,bench_forward_gbps,14.4
inveruno_cfa,bench_forwards_per_cycle,1
inveruno_cfa,bench_lookup_cycles,7
inveruno_cfa,bench_lookups_per_cycle,1
inveruno_cfa,cell_area_um2,13724.4
inveruno_cfa,core_area_um2,43928.3
inveruno_cfa,die_area_um2,44893.2
inveruno_cfa,excepted_endpoints,778
inveruno_cfa,exceptions,10
inveruno_cfa,hold_slack_ns,0.011217
inveruno_cfa,max_delays_ns,1.111
inveruno_cfa,period_ns,1.111
inveruno_cfa,power_mw,62.1637
inveruno_cfa,setup_slack_ns,0.160309
inveruno_cfa,synth_cells,52090
inveruno_cfa,timed_endpoints,91455
inveruno_cfa,wire_length_um,640031
inveruno_cfa_1ghz,bench_cycles,2215
inveruno_cfa_1ghz,bench_fill_gbps,16
inveruno_cfa_1ghz,bench_forward_gbps,16
inveruno_cfa_1ghz,bench_forwards_per_cycle,1
inveruno_cfa_1ghz,bench_lookup_cycles,7
inveruno_cfa_1ghz,bench_lookups_per_cycle,1
inveruno_cfa_1ghz,cell_area_um2,13724.4
inveruno_cfa_1ghz,core_area_um2,43928.3
inveruno_cfa_1ghz,die_area_um2,44893.2
inveruno_cfa_1ghz,excepted_endpoints,778
inveruno_cfa_1ghz,exceptions,10
inveruno_cfa_1ghz,grade_ir_drop_pct,1.80871
inveruno_cfa_1ghz,grade_power_mw,65.262
inveruno_cfa_1ghz,hold_slack_ns,0.011217
inveruno_cfa_1ghz,max_delays_ns,1
inveruno_cfa_1ghz,period_ns,1
inveruno_cfa_1ghz,power_mw,65.262
inveruno_cfa_1ghz,setup_slack_ns,0.050526
inveruno_cfa_1ghz,synth_cells,52090
inveruno_cfa_1ghz,timed_endpoints,91455
inveruno_cfa_1ghz,wire_length_um,640031
