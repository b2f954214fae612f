name,figure,value
hre_port,bench_busy_end_ns,6030.5
hre_port,bench_busy_start_ns,5658.5
hre_port,bench_idle_end_ns,7277
hre_port,bench_idle_start_ns,7027
hre_port,bench_latency_cycles,10
hre_port,bench_latency_spread_cycles,0
hre_port,bench_line_rate_pct,100
hre_port,cell_area_um2,5385.76
hre_port,core_area_um2,17162
hre_port,die_area_um2,17748.6
hre_port,excepted_endpoints,0
hre_port,exceptions,2
hre_port,hold_slack_ns,-0.004775
hre_port,period_ns,1
hre_port,power_mw,21.092
hre_port,setup_slack_ns,0.007835
hre_port,synth_cells,27017
hre_port,timed_endpoints,27560
hre_port,wire_length_um,353282
