name,figure,value
aqm-base,bench_delivery_cycles_per_packet,5.097
aqm-base,bench_delivery_latency_cycles,6
aqm-base,bench_enqueue_cycles_per_packet,5.299
aqm-base,cell_area_um2,792038
aqm-base,core_area_um2,5.90994e+06
aqm-base,die_area_um2,6.12708e+06
aqm-base,excepted_endpoints,3852
aqm-base,exceptions,11
aqm-base,hold_slack_ns,0.051295
aqm-base,max_delays_ns,8.5
aqm-base,period_ns,8.571
aqm-base,power_mw,62.6971
aqm-base,setup_slack_ns,0.253496
aqm-base,synth_cells,29324
aqm-base,timed_endpoints,35726
aqm-base,wire_length_um,3.50489e+06
aqm-ceded,bench_delivery_cycles_per_packet,5.097
aqm-ceded,bench_delivery_latency_cycles,6
aqm-ceded,bench_enqueue_cycles_per_packet,5.299
aqm-ceded,cell_area_um2,791967
aqm-ceded,core_area_um2,5.5503e+06
aqm-ceded,die_area_um2,5.75919e+06
aqm-ceded,excepted_endpoints,3852
aqm-ceded,exceptions,11
aqm-ceded,hold_slack_ns,0.0465
aqm-ceded,max_delays_ns,8.5
aqm-ceded,period_ns,8.571
aqm-ceded,power_mw,61.8008
aqm-ceded,setup_slack_ns,0.120163
aqm-ceded,synth_cells,29324
aqm-ceded,timed_endpoints,35726
aqm-ceded,wire_length_um,3.58278e+06
