name,figure,value
obmc,bench_block_cycles,292
obmc,bench_block_cycles_narrow,305
obmc,bench_steady_from_ns,230191
obmc,bench_steady_to_ns,457508
obmc,cell_area_um2,1.7654e+06
obmc,core_area_um2,1.36961e+07
obmc,die_area_um2,1.38635e+07
obmc,excepted_endpoints,8696
obmc,exceptions,15
obmc,hold_slack_ns,0.093413
obmc,max_delays_ns,9.65
obmc,multicycles,11
obmc,period_ns,6.45
obmc,power_mw,368.452
obmc,setup_slack_ns,0.063008
obmc,synth_cells,59841
obmc,timed_endpoints,84012
obmc,wire_length_um,5.36353e+06
obmc_part,bench_block_cycles,237
obmc_part,bench_block_latency,18
obmc_part,cell_area_um2,1.3296e+06
obmc_part,core_area_um2,2.54843e+06
obmc_part,die_area_um2,2.58893e+06
obmc_part,excepted_endpoints,3060
obmc_part,exceptions,12
obmc_part,hold_slack_ns,0.018078
obmc_part,max_delays_ns,9.65
obmc_part,period_ns,6.45
obmc_part,power_mw,81.483
obmc_part,setup_slack_ns,0.058508
obmc_part,synth_cells,46812
obmc_part,timed_endpoints,59234
obmc_part,wire_length_um,4.7853e+06
