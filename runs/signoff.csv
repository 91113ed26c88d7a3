name,figure,value
lbm_tile,bench_latency_cycles,12
lbm_tile,cell_area_um2,8884.25
lbm_tile,core_area_um2,12726.4
lbm_tile,die_area_um2,13249.2
lbm_tile,excepted_endpoints,0
lbm_tile,exceptions,2
lbm_tile,hold_slack_ns,0.0056
lbm_tile,period_ns,0.68
lbm_tile,power_mw,58.4757
lbm_tile,setup_slack_ns,0.011317
lbm_tile,synth_cells,53284
lbm_tile,timed_endpoints,38206
lbm_tile,wire_length_um,251448
