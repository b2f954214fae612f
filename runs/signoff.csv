name,figure,value
hre_port,bench_busy_end_ns,7054.5
hre_port,bench_busy_start_ns,6682.5
hre_port,bench_idle_end_ns,8301
hre_port,bench_idle_start_ns,8051
hre_port,bench_latency_cycles,10
hre_port,bench_latency_spread_cycles,0
hre_port,bench_line_rate_pct,100
hre_port,cell_area_um2,5330.94
hre_port,core_area_um2,17162
hre_port,die_area_um2,17748.6
hre_port,excepted_endpoints,0
hre_port,exceptions,2
hre_port,hold_slack_ns,0.004933
hre_port,period_ns,1
hre_port,power_mw,20.6909
hre_port,setup_slack_ns,0.030401
hre_port,synth_cells,27017
hre_port,timed_endpoints,27560
hre_port,wire_length_um,348250
kenton_hre,bench_busy_end_ns,7054.5
kenton_hre,bench_busy_start_ns,6682.5
kenton_hre,bench_idle_end_ns,8301
kenton_hre,bench_idle_start_ns,8051
kenton_hre,bench_latency_cycles,10
kenton_hre,bench_latency_spread_cycles,0
kenton_hre,bench_line_rate_pct,100
kenton_hre,cell_area_um2,4208.84
kenton_hre,core_area_um2,166285
kenton_hre,die_area_um2,168142
kenton_hre,excepted_endpoints,8
kenton_hre,exceptions,4
kenton_hre,hold_slack_ns,0.011739
kenton_hre,max_delays_ns,1
kenton_hre,period_ns,1
kenton_hre,power_mw,174.442
kenton_hre,setup_slack_ns,0.016999
kenton_hre,synth_cells,14855
kenton_hre,timed_endpoints,39594
kenton_hre,wire_length_um,438139
