name,figure,value
inveruno_cfa,bench_cycles,2073
inveruno_cfa,bench_fill_gbps,14.4
inveruno_cfa,bench_forward_gbps,14.4
inveruno_cfa,bench_forwards_per_cycle,1
inveruno_cfa,bench_lookup_cycles,7
inveruno_cfa,bench_lookups_per_cycle,1
inveruno_cfa,cell_area_um2,14509.9
inveruno_cfa,core_area_um2,45234.3
inveruno_cfa,die_area_um2,46213.5
inveruno_cfa,excepted_endpoints,746
inveruno_cfa,exceptions,10
inveruno_cfa,hold_slack_ns,0.009099
inveruno_cfa,max_delays_ns,1.111
inveruno_cfa,period_ns,1.111
inveruno_cfa,power_mw,62.6102
inveruno_cfa,setup_slack_ns,0.073637
inveruno_cfa,synth_cells,51745
inveruno_cfa,timed_endpoints,90683
inveruno_cfa,wire_length_um,630521
inveruno_cfa_eco,bench_cycles,2145
inveruno_cfa_eco,bench_fill_gbps,14.4
inveruno_cfa_eco,bench_forward_gbps,14.4
inveruno_cfa_eco,bench_forwards_per_cycle,1
inveruno_cfa_eco,bench_lookup_cycles,7
inveruno_cfa_eco,bench_lookups_per_cycle,1
inveruno_cfa_eco,cell_area_um2,14527.1
inveruno_cfa_eco,core_area_um2,45234.3
inveruno_cfa_eco,die_area_um2,46213.5
inveruno_cfa_eco,excepted_endpoints,778
inveruno_cfa_eco,exceptions,10
inveruno_cfa_eco,hold_slack_ns,0.007547
inveruno_cfa_eco,max_delays_ns,1.111
inveruno_cfa_eco,period_ns,1.111
inveruno_cfa_eco,power_mw,62.6277
inveruno_cfa_eco,setup_slack_ns,0.073637
inveruno_cfa_eco,synth_cells,51797
inveruno_cfa_eco,timed_endpoints,90747
inveruno_cfa_eco,wire_length_um,633064
