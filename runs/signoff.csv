name,figure,value
inveruno_cfa,bench_cycles,2145
inveruno_cfa,bench_fill_gbps,14.4
inveruno_cfa,bench_forward_gbps,14.4
inveruno_cfa,bench_forwards_per_cycle,1
inveruno_cfa,bench_lookup_cycles,7
inveruno_cfa,bench_lookups_per_cycle,1
inveruno_cfa,cell_area_um2,13788.2
inveruno_cfa,core_area_um2,43928.3
inveruno_cfa,die_area_um2,44893.2
inveruno_cfa,excepted_endpoints,784
inveruno_cfa,exceptions,10
inveruno_cfa,hold_slack_ns,0.009212
inveruno_cfa,max_delays_ns,1.111
inveruno_cfa,period_ns,1.111
inveruno_cfa,power_mw,61.9244
inveruno_cfa,setup_slack_ns,0.164753
inveruno_cfa,synth_cells,53302
inveruno_cfa,timed_endpoints,91517
inveruno_cfa,wire_length_um,646583
inveruno_cfa_1ghz,bench_cycles,2215
inveruno_cfa_1ghz,bench_fill_gbps,16
inveruno_cfa_1ghz,bench_forward_gbps,16
inveruno_cfa_1ghz,bench_forwards_per_cycle,1
inveruno_cfa_1ghz,bench_lookup_cycles,7
inveruno_cfa_1ghz,bench_lookups_per_cycle,1
inveruno_cfa_1ghz,cell_area_um2,13788.2
inveruno_cfa_1ghz,core_area_um2,43928.3
inveruno_cfa_1ghz,die_area_um2,44893.2
inveruno_cfa_1ghz,excepted_endpoints,784
inveruno_cfa_1ghz,exceptions,10
inveruno_cfa_1ghz,grade_ir_drop_pct,1.80914
inveruno_cfa_1ghz,grade_power_mw,64.9929
inveruno_cfa_1ghz,hold_slack_ns,0.009212
inveruno_cfa_1ghz,max_delays_ns,1
inveruno_cfa_1ghz,period_ns,1
inveruno_cfa_1ghz,power_mw,64.9929
inveruno_cfa_1ghz,setup_slack_ns,0.053753
inveruno_cfa_1ghz,synth_cells,53302
inveruno_cfa_1ghz,timed_endpoints,91517
inveruno_cfa_1ghz,wire_length_um,646583
