name,figure,value
pwe,bench_capture_start_ns,468
pwe,bench_idle_end_ns,150473
pwe,bench_pass_cycles,20062
pwe,bench_replay_end_ns,178930
pwe,bench_replay_start_ns,150474
pwe,bench_warmup_ns,30196
pwe,cell_area_um2,13726.4
pwe,core_area_um2,75192.1
pwe,die_area_um2,77629
pwe,excepted_endpoints,9060
pwe,exceptions,21
pwe,hold_slack_ns,0.007155
pwe,max_delays_ns,38.2613
pwe,period_ns,0.70922
pwe,power_mw,93.9322
pwe,setup_slack_ns,0.002527
pwe,synth_cells,79001
pwe,timed_endpoints,58224
pwe,wire_length_um,913011
