name,figure,value
obmc,bench_block_cycles,293
obmc,bench_block_cycles_narrow,306
obmc,bench_steady_from_ns,230210
obmc,bench_steady_to_ns,457528
obmc,cell_area_um2,1.75919e+06
obmc,core_area_um2,1.35768e+07
obmc,die_area_um2,1.3743e+07
obmc,excepted_endpoints,8738
obmc,exceptions,15
obmc,hold_slack_ns,0.091906
obmc,max_delays_ns,9.65
obmc,multicycles,11
obmc,period_ns,6.45
obmc,power_mw,415.542
obmc,setup_slack_ns,0.063066
obmc,synth_cells,59109
obmc,timed_endpoints,84060
obmc,wire_length_um,5.59404e+06
obmc_part,bench_block_cycles,291
obmc_part,bench_block_latency,18
obmc_part,bench_block_latency_collide,18
obmc_part,bench_block_latency_split,18
obmc_part,cell_area_um2,1.337e+06
obmc_part,core_area_um2,2.54843e+06
obmc_part,die_area_um2,2.58893e+06
obmc_part,excepted_endpoints,3068
obmc_part,exceptions,12
obmc_part,hold_slack_ns,0.120527
obmc_part,max_delays_ns,9.65
obmc_part,period_ns,6.45
obmc_part,power_mw,92.9864
obmc_part,setup_slack_ns,0.047818
obmc_part,synth_cells,46658
obmc_part,timed_endpoints,59258
obmc_part,wire_length_um,4.78619e+06
