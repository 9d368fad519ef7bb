name,figure,value
srb_partition,bench_cycles_per_eight_cells,17
srb_partition,bench_egress_latency_cycles,1
srb_partition,bench_ingress_latency_cycles,10
srb_partition,bench_latency_spread_cycles,0
srb_partition,cell_area_um2,10192.1
srb_partition,core_area_um2,31629.9
srb_partition,die_area_um2,31808
srb_partition,excepted_endpoints,0
srb_partition,exceptions,4
srb_partition,hold_slack_ns,0.01176
srb_partition,period_ns,0.952
srb_partition,power_mw,54.6477
srb_partition,setup_slack_ns,0.02229
srb_partition,synth_cells,61853
srb_partition,timed_endpoints,51084
srb_partition,wire_length_um,507765
srb_top,bench_cycles_per_eight_cells,17
srb_top,bench_egress_latency_cycles,1
srb_top,bench_ingress_latency_cycles,10
srb_top,bench_latency_spread_cycles,0
srb_top,cell_area_um2,10840.6
srb_top,core_area_um2,50546.3
srb_top,die_area_um2,181240
srb_top,excepted_endpoints,3756
srb_top,exceptions,11
srb_top,hold_slack_ns,0.009349
srb_top,max_delays_ns,10.952
srb_top,period_ns,0.952
srb_top,power_mw,225.732
srb_top,setup_slack_ns,0.138945
srb_top,synth_cells,43291
srb_top,timed_endpoints,69451
srb_top,wire_length_um,870529
srb_top_eco,bench_cycles_per_eight_cells,17
srb_top_eco,bench_egress_latency_cycles,1
srb_top_eco,bench_ingress_latency_cycles,10
srb_top_eco,bench_latency_spread_cycles,0
srb_top_eco,cell_area_um2,11107.5
srb_top_eco,core_area_um2,50546.3
srb_top_eco,die_area_um2,181240
srb_top_eco,excepted_endpoints,3732
srb_top_eco,exceptions,11
srb_top_eco,hold_slack_ns,0.009213
srb_top_eco,max_delays_ns,10.952
srb_top_eco,period_ns,0.952
srb_top_eco,power_mw,227.077
srb_top_eco,setup_slack_ns,0.09688
srb_top_eco,synth_cells,43277
srb_top_eco,timed_endpoints,69389
srb_top_eco,wire_length_um,890598
