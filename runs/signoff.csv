name,figure,value
path_selector,bench_egress_words_per_frame,9408
path_selector,bench_uncontended_latency_cycles,8
path_selector,cell_area_um2,2.47584e+06
path_selector,core_area_um2,6.29071e+06
path_selector,die_area_um2,6.40306e+06
path_selector,excepted_endpoints,712
path_selector,exceptions,10
path_selector,hold_slack_ns,0.080523
path_selector,max_delays_ns,9.4
path_selector,period_ns,9.433
path_selector,power_mw,47.3667
path_selector,setup_slack_ns,0.524977
path_selector,synth_cells,107434
path_selector,timed_endpoints,134441
path_selector,wire_length_um,9.53946e+06
path_selector_bstep,bench_egress_words_per_frame,9408
path_selector_bstep,bench_uncontended_latency_cycles,8
path_selector_bstep,cell_area_um2,2.47584e+06
path_selector_bstep,core_area_um2,6.29071e+06
path_selector_bstep,die_area_um2,6.40306e+06
path_selector_bstep,excepted_endpoints,714
path_selector_bstep,exceptions,10
path_selector_bstep,hold_slack_ns,0.080489
path_selector_bstep,max_delays_ns,9.4
path_selector_bstep,period_ns,9.433
path_selector_bstep,power_mw,47.3598
path_selector_bstep,setup_slack_ns,0.523299
path_selector_bstep,synth_cells,107349
path_selector_bstep,timed_endpoints,134445
path_selector_bstep,wire_length_um,9.54205e+06
path_selector_bstep_sticky,bench_egress_words_per_frame,9408
path_selector_bstep_sticky,bench_uncontended_latency_cycles,8
path_selector_bstep_sticky,cell_area_um2,2.41541e+06
path_selector_bstep_sticky,core_area_um2,6.29071e+06
path_selector_bstep_sticky,die_area_um2,6.40306e+06
path_selector_bstep_sticky,excepted_endpoints,708
path_selector_bstep_sticky,exceptions,10
path_selector_bstep_sticky,hold_slack_ns,0.084307
path_selector_bstep_sticky,max_delays_ns,9.4
path_selector_bstep_sticky,period_ns,9.433
path_selector_bstep_sticky,power_mw,52.5456
path_selector_bstep_sticky,setup_slack_ns,0.919284
path_selector_bstep_sticky,synth_cells,102818
path_selector_bstep_sticky,timed_endpoints,132520
path_selector_bstep_sticky,wire_length_um,8.96373e+06
