name,figure,value
bac,bench_decision_latency_cycles,5
bac,bench_update_rate_pct,100
bac,cell_area_um2,7314.1
bac,core_area_um2,20602.9
bac,die_area_um2,21247.2
bac,excepted_endpoints,11620
bac,exceptions,8
bac,hold_slack_ns,0.006429
bac,max_delays_ns,11.176
bac,period_ns,1.176
bac,power_mw,140.126
bac,setup_slack_ns,0.011656
bac,synth_cells,43086
bac,timed_endpoints,27336
bac,wire_length_um,482119
