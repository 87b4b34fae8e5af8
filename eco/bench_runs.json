[
 "+test=workload,reset_in_access,delay_without_pair,short_line_defect,same_offset_ndf,commit_at_full_b",
 "+test=join_leave+join_keep,bstep_overrun,stop_between_spes,stop_all_in_spe,alone_commit_write,stop_all_burst",
 "+test=idle,start_copy,reach_fail,far_delay,switch_reselect,stop_in_spe,pick_turns",
 "+test=offset+midspe_fail,lone_new_pointer,frame_wander",
 "+test=registers+revertive,commit_at_full,stop_all_resume",
 "+test=late_join+latency,overrun_join,reach_burst",
 "+test=both_failed,switch_leave,switch_race,switch_repick,flushed_three_bytes",
 "+test=resets,bstep_overrun_clear,overrun_rejoin,restart_pick,join_wrap",
 "+test=pointers,invalid_run,scattered_idle,flushed_at_last_place",
 "+test=switch_busy+overrun_guard,overrun_active",
 "+test=b3_errors,lone_copy,stop_all_short_fill",
 "+test=bstep_switch,bstep_reach,bstep_switch_leave,defect_between_pairs,pointer_between_pairs"
]
