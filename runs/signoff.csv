name,figure,value
inveruno_cfa,bench_cycles,2145
inveruno_cfa,bench_fill_gbps,14.4
inveruno_cfa,bench_forward_gbps,14.4
inveruno_cfa,bench_forwards_per_cycle,1
inveruno_cfa,bench_lookup_cycles,7
inveruno_cfa,bench_lookups_per_cycle,1
inveruno_cfa,cell_area_um2,13730.9
inveruno_cfa,core_area_um2,43928.3
inveruno_cfa,die_area_um2,44893.2
inveruno_cfa,excepted_endpoints,778
inveruno_cfa,exceptions,10
inveruno_cfa,hold_slack_ns,0.009683
inveruno_cfa,max_delays_ns,1.111
inveruno_cfa,period_ns,1.111
inveruno_cfa,power_mw,61.7678
inveruno_cfa,setup_slack_ns,0.057779
inveruno_cfa,synth_cells,52343
inveruno_cfa,timed_endpoints,91455
inveruno_cfa,wire_length_um,647156
