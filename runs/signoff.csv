name,figure,value
aqm-base,bench_delivery_cycles_per_packet,7.978
aqm-base,bench_delivery_latency_cycles,6
aqm-base,bench_enqueue_cycles_per_packet,5.165
aqm-base,cell_area_um2,815243
aqm-base,core_area_um2,5.92608e+06
aqm-base,die_area_um2,6.14359e+06
aqm-base,excepted_endpoints,3852
aqm-base,exceptions,11
aqm-base,hold_slack_ns,0.00289
aqm-base,max_delays_ns,8.5
aqm-base,period_ns,8.571
aqm-base,power_mw,62.3142
aqm-base,setup_slack_ns,0.014503
aqm-base,synth_cells,30191
aqm-base,timed_endpoints,35726
aqm-base,wire_length_um,3.72804e+06
aqm-ceded,bench_delivery_cycles_per_packet,7.978
aqm-ceded,bench_delivery_latency_cycles,6
aqm-ceded,bench_enqueue_cycles_per_packet,5.165
aqm-ceded,cell_area_um2,808016
aqm-ceded,core_area_um2,5.56643e+06
aqm-ceded,die_area_um2,5.77569e+06
aqm-ceded,excepted_endpoints,3852
aqm-ceded,exceptions,11
aqm-ceded,hold_slack_ns,0.052904
aqm-ceded,max_delays_ns,8.5
aqm-ceded,period_ns,8.571
aqm-ceded,power_mw,61.4049
aqm-ceded,setup_slack_ns,0.114888
aqm-ceded,synth_cells,30191
aqm-ceded,timed_endpoints,35726
aqm-ceded,wire_length_um,3.5137e+06
