name,figure,value
bac,bench_decision_latency_cycles,5
bac,bench_update_rate_pct,100
bac,cell_area_um2,7358.29
bac,core_area_um2,20723.3
bac,die_area_um2,21363.1
bac,excepted_endpoints,11620
bac,exceptions,8
bac,hold_slack_ns,0.00789
bac,max_delays_ns,11.176
bac,period_ns,1.176
bac,power_mw,140.842
bac,setup_slack_ns,0.000864
bac,synth_cells,43806
bac,timed_endpoints,27360
bac,wire_length_um,518239
