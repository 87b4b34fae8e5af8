name,figure,value
path_selector,bench_egress_words_per_frame,9408
path_selector,bench_uncontended_latency_cycles,8
path_selector,cell_area_um2,2.45621e+06
path_selector,core_area_um2,6.29071e+06
path_selector,die_area_um2,6.40306e+06
path_selector,excepted_endpoints,712
path_selector,exceptions,10
path_selector,hold_slack_ns,0.082071
path_selector,max_delays_ns,9.4
path_selector,period_ns,9.433
path_selector,power_mw,51.9562
path_selector,setup_slack_ns,0.724797
path_selector,synth_cells,106450
path_selector,timed_endpoints,133507
path_selector,wire_length_um,9.14726e+06
path_selector_bstep,bench_egress_words_per_frame,9408
path_selector_bstep,bench_uncontended_latency_cycles,8
path_selector_bstep,cell_area_um2,2.45621e+06
path_selector_bstep,core_area_um2,6.29071e+06
path_selector_bstep,die_area_um2,6.40306e+06
path_selector_bstep,excepted_endpoints,714
path_selector_bstep,exceptions,10
path_selector_bstep,hold_slack_ns,0.034227
path_selector_bstep,max_delays_ns,9.4
path_selector_bstep,period_ns,9.433
path_selector_bstep,power_mw,51.9516
path_selector_bstep,setup_slack_ns,0.673595
path_selector_bstep,synth_cells,106444
path_selector_bstep,timed_endpoints,133511
path_selector_bstep,wire_length_um,9.15361e+06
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
