[
 "+test=workload",
 "+test=join_leave+join_keep,bstep_overrun,overrun_commit",
 "+test=idle,start_copy,reach_fail,far_delay,switch_reselect",
 "+test=offset+midspe_fail",
 "+test=registers+revertive,overrun_commit_b",
 "+test=late_join+latency,overrun_join",
 "+test=both_failed,switch_leave,switch_race,switch_repick",
 "+test=resets,bstep_overrun_clear,overrun_rejoin,restart_pick",
 "+test=pointers,invalid_run",
 "+test=switch_busy+overrun_guard,overrun_active",
 "+test=b3_errors,lone_copy,switch_pending_leave"
]
