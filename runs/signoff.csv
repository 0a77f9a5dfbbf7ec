name,figure,value
gyre_link,bench_cycles,11474
gyre_link,bench_throughput_gbps,1088.2
gyre_link,bench_throughput_paused_gbps,1088.2
gyre_link,bench_throughput_spread_gbps,1073.3
gyre_link,bench_throughput_unordered_gbps,1088.2
gyre_link,cell_area_um2,1917.88
gyre_link,core_area_um2,10807.9
gyre_link,die_area_um2,11267.4
gyre_link,excepted_endpoints,0
gyre_link,exceptions,4
gyre_link,hold_slack_ns,0.012128
gyre_link,period_ns,0.98
gyre_link,power_mw,63.1077
gyre_link,setup_slack_ns,0.02871
gyre_link,synth_cells,11168
gyre_link,timed_endpoints,9482
gyre_link,wire_length_um,102947
gyre_link_eco,bench_cycles,11474
gyre_link_eco,bench_throughput_gbps,1088.2
gyre_link_eco,bench_throughput_paused_gbps,1088.2
gyre_link_eco,bench_throughput_spread_gbps,1073.3
gyre_link_eco,bench_throughput_unordered_gbps,1088.2
gyre_link_eco,cell_area_um2,1918.06
gyre_link_eco,core_area_um2,10807.9
gyre_link_eco,die_area_um2,11267.4
gyre_link_eco,eco_touched_pct,0.0572943
gyre_link_eco,excepted_endpoints,0
gyre_link_eco,exceptions,4
gyre_link_eco,hold_slack_ns,0.012276
gyre_link_eco,period_ns,0.9412
gyre_link_eco,power_mw,64.6492
gyre_link_eco,setup_slack_ns,0.007493
gyre_link_eco,synth_cells,11168
gyre_link_eco,timed_endpoints,9482
gyre_link_eco,wire_length_um,102940
gyre_ltx,bench_cycles,11474
gyre_ltx,bench_throughput_gbps,1088.2
gyre_ltx,bench_throughput_paused_gbps,1088.2
gyre_ltx,bench_throughput_spread_gbps,1073.3
gyre_ltx,bench_throughput_unordered_gbps,1088.2
gyre_ltx,cell_area_um2,8602.26
gyre_ltx,core_area_um2,94575.1
gyre_ltx,die_area_um2,96097.3
gyre_ltx,excepted_endpoints,32
gyre_ltx,exceptions,13
gyre_ltx,hold_slack_ns,0.003214
gyre_ltx,max_delays_ns,12.9412
gyre_ltx,period_ns,0.9804
gyre_ltx,power_mw,309.176
gyre_ltx,setup_slack_ns,0.003454
gyre_ltx,synth_cells,45414
gyre_ltx,timed_endpoints,42240
gyre_ltx,wire_length_um,710716
gyre_ltx_eco,bench_cycles,11474
gyre_ltx_eco,bench_throughput_gbps,1088.2
gyre_ltx_eco,bench_throughput_paused_gbps,1088.2
gyre_ltx_eco,bench_throughput_spread_gbps,1073.3
gyre_ltx_eco,bench_throughput_unordered_gbps,1088.2
gyre_ltx_eco,cell_area_um2,8604.53
gyre_ltx_eco,core_area_um2,94575.1
gyre_ltx_eco,die_area_um2,96097.3
gyre_ltx_eco,eco_touched_pct,1.2648
gyre_ltx_eco,excepted_endpoints,32
gyre_ltx_eco,exceptions,13
gyre_ltx_eco,hold_slack_ns,0.003208
gyre_ltx_eco,max_delays_ns,12.8236
gyre_ltx_eco,period_ns,0.9412
gyre_ltx_eco,power_mw,317.164
gyre_ltx_eco,setup_slack_ns,0.009869
gyre_ltx_eco,synth_cells,45414
gyre_ltx_eco,timed_endpoints,42240
gyre_ltx_eco,wire_length_um,710797
