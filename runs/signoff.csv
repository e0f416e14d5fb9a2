name,figure,value
rcp_slice,bench_bist_cycles,2577
rcp_slice,bench_flits_per_cycle,1
rcp_slice,bench_latency_cycles,9
rcp_slice,bench_overflow_responses_per_cycle,7.5957
rcp_slice,bench_random_flits_per_cycle,0.9695
rcp_slice,bench_random_responses_per_cycle,5.376
rcp_slice,bench_responses_per_cycle,8
rcp_slice,cell_area_um2,4519.8
rcp_slice,core_area_um2,10357.8
rcp_slice,die_area_um2,10840
rcp_slice,excepted_endpoints,0
rcp_slice,exceptions,3
rcp_slice,hold_slack_ns,0.010123
rcp_slice,period_ns,1
rcp_slice,power_mw,43.5517
rcp_slice,setup_slack_ns,0.098334
rcp_slice,synth_cells,23849
rcp_slice,timed_endpoints,39672
rcp_slice,wire_length_um,192596
rcp_top,bench_bist_cycles,2577
rcp_top,bench_flits_per_cycle,1
rcp_top,bench_latency_cycles,9
rcp_top,bench_overflow_responses_per_cycle,7.5957
rcp_top,bench_random_flits_per_cycle,0.9695
rcp_top,bench_random_responses_per_cycle,5.376
rcp_top,bench_responses_per_cycle,8
rcp_top,cell_area_um2,4715
rcp_top,core_area_um2,92647.2
rcp_top,die_area_um2,92664
rcp_top,excepted_endpoints,426
rcp_top,exceptions,17
rcp_top,hold_slack_ns,0.009081
rcp_top,max_delays_ns,16
rcp_top,period_ns,1
rcp_top,power_mw,225.519
rcp_top,setup_slack_ns,0.025159
rcp_top,synth_cells,21743
rcp_top,timed_endpoints,42273
rcp_top,wire_length_um,469329
rcp_top_eco,bench_bist_cycles,2577
rcp_top_eco,bench_flits_per_cycle,1
rcp_top_eco,bench_latency_cycles,9
rcp_top_eco,bench_overflow_responses_per_cycle,7.5957
rcp_top_eco,bench_random_flits_per_cycle,0.9685
rcp_top_eco,bench_random_responses_per_cycle,5.389
rcp_top_eco,bench_responses_per_cycle,8
rcp_top_eco,cell_area_um2,4480.13
rcp_top_eco,core_area_um2,92647.2
rcp_top_eco,die_area_um2,92664
rcp_top_eco,excepted_endpoints,426
rcp_top_eco,exceptions,17
rcp_top_eco,hold_slack_ns,0.009347
rcp_top_eco,max_delays_ns,16
rcp_top_eco,period_ns,1
rcp_top_eco,power_mw,223.544
rcp_top_eco,setup_slack_ns,0.009623
rcp_top_eco,synth_cells,19670
rcp_top_eco,timed_endpoints,41475
rcp_top_eco,wire_length_um,445967
rcp_top_eco15,bench_bist_cycles,2577
rcp_top_eco15,bench_flits_per_cycle,1
rcp_top_eco15,bench_latency_cycles,9
rcp_top_eco15,bench_overflow_responses_per_cycle,7.5957
rcp_top_eco15,bench_random_flits_per_cycle,0.9685
rcp_top_eco15,bench_random_responses_per_cycle,5.389
rcp_top_eco15,bench_responses_per_cycle,8
rcp_top_eco15,cell_area_um2,4480.13
rcp_top_eco15,core_area_um2,92647.2
rcp_top_eco15,die_area_um2,92664
rcp_top_eco15,excepted_endpoints,426
rcp_top_eco15,exceptions,17
rcp_top_eco15,hold_slack_ns,0.009347
rcp_top_eco15,max_delays_ns,16
rcp_top_eco15,period_ns,1
rcp_top_eco15,power_mw,223.545
rcp_top_eco15,setup_slack_ns,0.009623
rcp_top_eco15,synth_cells,19651
rcp_top_eco15,timed_endpoints,41481
rcp_top_eco15,wire_length_um,446040
