name,figure,value
eqs,bench_cycles,2500
eqs,bench_grant_to_beat_cycles,5
eqs,bench_in_rate_pct,100
eqs,bench_out_rate_pct,100
eqs,cell_area_um2,15343.7
eqs,core_area_um2,72116.4
eqs,die_area_um2,74521.3
eqs,hold_slack_ns,0.004734
eqs,period_ns,1.111
eqs,power_mw,137.714
eqs,setup_slack_ns,0.028489
eqs,synth_cells,86828
eqs,wire_length_um,1.38276e+06
