name,figure,value
lde_engine,bench_cycles,19278
lde_engine,bench_fill_wait_cycles,6179
lde_engine,bench_head_cycles,2754
lde_engine,bench_idle_end_ns,18449.8
lde_engine,bench_idle_start_ns,18374.4
lde_engine,bench_lanes,8
lde_engine,bench_logit_interval,7.945
lde_engine,bench_peak_end_ns,18278.6
lde_engine,bench_peak_start_ns,13099.7
lde_engine,cell_area_um2,4748.09
lde_engine,core_area_um2,297311
lde_engine,die_area_um2,302331
lde_engine,excepted_endpoints,992
lde_engine,exceptions,16
lde_engine,head_period,2754
lde_engine,hold_slack_ns,0.000797
lde_engine,logit_throughput,63.56
lde_engine,max_delays_ns,0.943
lde_engine,multicycles,3
lde_engine,period_ns,0.943
lde_engine,power_mw,553.7
lde_engine,setup_slack_ns,-0.05828
lde_engine,synth_cells,21498
lde_engine,timed_endpoints,37382
lde_engine,wire_length_um,480522
lde_shard,bench_cycles,19278
lde_shard,bench_fill_wait_cycles,6179
lde_shard,bench_head_cycles,2754
lde_shard,bench_idle_end_ns,18449.8
lde_shard,bench_idle_start_ns,18374.4
lde_shard,bench_lanes,8
lde_shard,bench_logit_interval,7.945
lde_shard,bench_peak_end_ns,18278.6
lde_shard,bench_peak_start_ns,13099.7
lde_shard,cell_area_um2,8491.63
lde_shard,core_area_um2,30787.4
lde_shard,die_area_um2,31550.7
lde_shard,excepted_endpoints,0
lde_shard,exceptions,3
lde_shard,hold_slack_ns,0.004799
lde_shard,period_ns,0.943
lde_shard,power_mw,67.258
lde_shard,setup_slack_ns,0.001025
lde_shard,synth_cells,46618
lde_shard,timed_endpoints,63791
lde_shard,wire_length_um,357962
