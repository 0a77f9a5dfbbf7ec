name,figure,value
gyre_link,bench_cycles,8782
gyre_link,bench_throughput_gbps,1088.2
gyre_link,bench_throughput_paused_gbps,1088.2
gyre_link,bench_throughput_unordered_gbps,1088.2
gyre_link,cell_area_um2,1882.42
gyre_link,core_area_um2,10807.9
gyre_link,die_area_um2,11267.4
gyre_link,excepted_endpoints,0
gyre_link,exceptions,4
gyre_link,hold_slack_ns,0.00455
gyre_link,period_ns,0.98
gyre_link,power_mw,62.7176
gyre_link,setup_slack_ns,0.046939
gyre_link,synth_cells,11324
gyre_link,timed_endpoints,9482
gyre_link,wire_length_um,102008
