name,figure,value
che_node,bench_chain_latency_cycles,5
che_node,bench_gram_cycles,288
che_node,bench_slot_beat0_cycles,4944
che_node,bench_slot_cycles,4145
che_node,cell_area_um2,8363.15
che_node,core_area_um2,352109
che_node,die_area_um2,357684
che_node,excepted_endpoints,348
che_node,exceptions,15
che_node,hold_slack_ns,-0.016115
che_node,max_delays_ns,12.4414
che_node,period_ns,0.8138
che_node,power_mw,294.453
che_node,setup_slack_ns,-0.461367
che_node,synth_cells,37897
che_node,timed_endpoints,66923
che_node,wire_length_um,1.2081e+06
che_tile,cell_area_um2,6935.22
che_tile,core_area_um2,12135.7
che_tile,die_area_um2,12688.4
che_tile,excepted_endpoints,0
che_tile,exceptions,3
che_tile,hold_slack_ns,0.011624
che_tile,period_ns,0.8138
che_tile,power_mw,13.3448
che_tile,setup_slack_ns,0.010629
che_tile,synth_cells,48882
che_tile,timed_endpoints,35646
che_tile,wire_length_um,312753
