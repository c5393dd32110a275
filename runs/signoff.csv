name,figure,value
inveruno_cfa,cell_area_um2,14936
inveruno_cfa,core_area_um2,48372.9
inveruno_cfa,die_area_um2,49385.4
inveruno_cfa,hold_slack_ns,0.009595
inveruno_cfa,period_ns,1.111
inveruno_cfa,power_mw,78.0521
inveruno_cfa,setup_slack_ns,0.06285
inveruno_cfa,synth_cells,51362
