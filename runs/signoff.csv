name,figure,value
bac,bench_decision_latency_cycles,5
bac,bench_update_rate_pct,100
bac,cell_area_um2,7319.25
bac,core_area_um2,20672.6
bac,die_area_um2,21324.4
bac,excepted_endpoints,11620
bac,exceptions,8
bac,hold_slack_ns,0.006058
bac,max_delays_ns,11.176
bac,period_ns,1.176
bac,power_mw,140.745
bac,setup_slack_ns,0.021924
bac,synth_cells,43525
bac,timed_endpoints,27396
bac,wire_length_um,504095
