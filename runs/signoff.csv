name,figure,value
lbm_tile,bench_latency_cycles,12
lbm_tile,cell_area_um2,8884.25
lbm_tile,core_area_um2,12726.4
lbm_tile,die_area_um2,13249.2
lbm_tile,excepted_endpoints,0
lbm_tile,exceptions,2
lbm_tile,hold_slack_ns,0.0056
lbm_tile,period_ns,0.68
lbm_tile,power_mw,57.7179
lbm_tile,setup_slack_ns,0.011204
lbm_tile,synth_cells,53284
lbm_tile,timed_endpoints,38206
lbm_tile,wire_length_um,251448
lbm_top,bench_run_end_ns,5096
lbm_top,bench_run_start_ns,2199
lbm_top,bench_tiles,4
lbm_top,bench_timestep_cycles,533
lbm_top,cell_area_um2,12142.8
lbm_top,core_area_um2,271260
lbm_top,die_area_um2,273652
lbm_top,excepted_endpoints,1260
lbm_top,exceptions,10
lbm_top,hold_slack_ns,0.009156
lbm_top,max_delays_ns,5.68
lbm_top,period_ns,0.68
lbm_top,power_mw,580.496
lbm_top,setup_slack_ns,0.017287
lbm_top,synth_cells,46775
lbm_top,timed_endpoints,84650
lbm_top,timestep_fill_cycles,21
lbm_top,wire_length_um,2.32082e+06
