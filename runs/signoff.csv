name,figure,value
hre_port,bench_busy_end_ns,7054.5
hre_port,bench_busy_start_ns,6682.5
hre_port,bench_idle_end_ns,8301
hre_port,bench_idle_start_ns,8051
hre_port,bench_latency_cycles,10
hre_port,bench_latency_spread_cycles,0
hre_port,bench_line_rate_pct,100
hre_port,cell_area_um2,5346.49
hre_port,core_area_um2,17162
hre_port,die_area_um2,17748.6
hre_port,excepted_endpoints,0
hre_port,exceptions,2
hre_port,hold_slack_ns,0.005213
hre_port,period_ns,1
hre_port,power_mw,69.0391
hre_port,setup_slack_ns,0.031016
hre_port,synth_cells,26995
hre_port,timed_endpoints,27564
hre_port,wire_length_um,359267
kenton_hre,bench_busy_end_ns,7054.5
kenton_hre,bench_busy_start_ns,6682.5
kenton_hre,bench_idle_end_ns,8301
kenton_hre,bench_idle_start_ns,8051
kenton_hre,bench_latency_cycles,10
kenton_hre,bench_latency_spread_cycles,0
kenton_hre,bench_line_rate_pct,100
kenton_hre,cell_area_um2,4105.8
kenton_hre,core_area_um2,166285
kenton_hre,die_area_um2,168142
kenton_hre,excepted_endpoints,38
kenton_hre,exceptions,5
kenton_hre,hold_slack_ns,0.015666
kenton_hre,max_delays_ns,1
kenton_hre,period_ns,1
kenton_hre,power_mw,573.801
kenton_hre,setup_slack_ns,0.011491
kenton_hre,synth_cells,14891
kenton_hre,timed_endpoints,39602
kenton_hre,wire_length_um,438037
