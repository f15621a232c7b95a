name,figure,value
pwe,bench_capture_start_ns,468
pwe,bench_idle_end_ns,150473
pwe,bench_pass_cycles,20062
pwe,bench_replay_end_ns,178930
pwe,bench_replay_start_ns,150474
pwe,bench_warmup_ns,30196
pwe,cell_area_um2,13730.4
pwe,core_area_um2,75192.1
pwe,die_area_um2,77629
pwe,excepted_endpoints,9049
pwe,exceptions,19
pwe,hold_slack_ns,0.005777
pwe,max_delays_ns,5.70922
pwe,period_ns,0.70922
pwe,power_mw,94.2066
pwe,setup_slack_ns,0.003087
pwe,synth_cells,78169
pwe,timed_endpoints,58076
pwe,wire_length_um,941557
