name,figure,value
aqm-base,bench_delivery_cycles_per_packet,5.097
aqm-base,bench_delivery_latency_cycles,6
aqm-base,bench_enqueue_cycles_per_packet,5.299
aqm-base,cell_area_um2,765746
aqm-base,core_area_um2,5.90994e+06
aqm-base,die_area_um2,6.12708e+06
aqm-base,excepted_endpoints,3852
aqm-base,exceptions,11
aqm-base,hold_slack_ns,-0.235647
aqm-base,max_delays_ns,8.5
aqm-base,period_ns,8.571
aqm-base,power_mw,61.919
aqm-base,setup_slack_ns,-2.53741
aqm-base,synth_cells,29324
aqm-base,timed_endpoints,35726
aqm-base,wire_length_um,3.43512e+06
