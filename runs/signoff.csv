name,figure,value
pwe,bench_capture_start_ns,468
pwe,bench_idle_end_ns,150473
pwe,bench_pass_cycles,20062
pwe,bench_replay_end_ns,178930
pwe,bench_replay_start_ns,150474
pwe,bench_warmup_ns,30196
pwe,cell_area_um2,13629.9
pwe,core_area_um2,75192.1
pwe,die_area_um2,77629
pwe,excepted_endpoints,5092
pwe,exceptions,14
pwe,hold_slack_ns,0.004222
pwe,max_delays_ns,0.70922
pwe,period_ns,0.70922
pwe,power_mw,106.517
pwe,setup_slack_ns,0.020897
pwe,synth_cells,78754
pwe,timed_endpoints,62025
pwe,wire_length_um,899708
pwe-eco,bench_capture_start_ns,468
pwe-eco,bench_idle_end_ns,150473
pwe-eco,bench_pass_cycles,20062
pwe-eco,bench_replay_end_ns,178930
pwe-eco,bench_replay_start_ns,150474
pwe-eco,bench_warmup_ns,30196
pwe-eco,cell_area_um2,13633.2
pwe-eco,core_area_um2,75192.1
pwe-eco,die_area_um2,77629
pwe-eco,excepted_endpoints,5094
pwe-eco,exceptions,15
pwe-eco,hold_slack_ns,0.003956
pwe-eco,max_delays_ns,0.70922
pwe-eco,period_ns,0.70922
pwe-eco,power_mw,106.54
pwe-eco,setup_slack_ns,0.024275
pwe-eco,synth_cells,78615
pwe-eco,timed_endpoints,62046
pwe-eco,wire_length_um,900131
