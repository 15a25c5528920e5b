name,figure,value
obmc,bench_block_cycles,292
obmc,bench_block_cycles_narrow,305
obmc,bench_steady_from_ns,230184
obmc,bench_steady_to_ns,457502
obmc,cell_area_um2,1.72058e+06
obmc,core_area_um2,1.36645e+07
obmc,die_area_um2,1.38315e+07
obmc,excepted_endpoints,8348
obmc,exceptions,15
obmc,hold_slack_ns,0.07522
obmc,max_delays_ns,9.65
obmc,multicycles,11
obmc,period_ns,6.45
obmc,power_mw,370.033
obmc,setup_slack_ns,0.272062
obmc,synth_cells,57369
obmc,timed_endpoints,82622
obmc,wire_length_um,5.19772e+06
obmc_part,bench_block_cycles,237
obmc_part,bench_block_latency,18
obmc_part,cell_area_um2,1.33713e+06
obmc_part,core_area_um2,2.56251e+06
obmc_part,die_area_um2,2.60316e+06
obmc_part,excepted_endpoints,3058
obmc_part,exceptions,12
obmc_part,hold_slack_ns,0.099572
obmc_part,max_delays_ns,9.65
obmc_part,period_ns,6.45
obmc_part,power_mw,81.6788
obmc_part,setup_slack_ns,0.156724
obmc_part,synth_cells,47715
obmc_part,timed_endpoints,59424
obmc_part,wire_length_um,5.01839e+06
