name,figure,value
eqs,bench_cycles,2500
eqs,bench_grant_to_beat_cycles,5
eqs,bench_in_rate_pct,100
eqs,bench_out_rate_pct,100
eqs,cell_area_um2,16066.3
eqs,core_area_um2,73175.6
eqs,die_area_um2,75596.4
eqs,die_aspect_ratio,1.58837
eqs,excepted_endpoints,280
eqs,exceptions,18
eqs,hold_slack_ns,0.005571
eqs,max_delays_ns,11.111
eqs,period_ns,1.111
eqs,power_mw,138.455
eqs,setup_slack_ns,0.036396
eqs,synth_cells,90698
eqs,timed_endpoints,73796
eqs,wire_length_um,1.43705e+06
eqs32,bench_cycles,2500
eqs32,bench_grant_to_beat_cycles,5
eqs32,bench_in_rate_pct,100
eqs32,bench_out_rate_pct,100
eqs32,cell_area_um2,19573.2
eqs32,core_area_um2,79351.9
eqs32,die_area_um2,81872.5
eqs32,die_aspect_ratio,1.59167
eqs32,excepted_endpoints,280
eqs32,exceptions,18
eqs32,hold_slack_ns,0.007346
eqs32,max_delays_ns,11.111
eqs32,period_ns,1.111
eqs32,power_mw,141.074
eqs32,setup_slack_ns,0.03496
eqs32,synth_cells,114763
eqs32,timed_endpoints,84036
eqs32,wire_length_um,1.65886e+06
